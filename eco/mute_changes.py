import sys
from pathlib import Path

FIELDS = 7


def read_cells(path):
    cells = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"mute_changes: {path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split(" ")
        if (len(fields) != FIELDS or not fields[2].lstrip("-").isdigit() or not fields[3].lstrip("-").isdigit()
                or fields[6] not in ("clock", "logic")):
            sys.exit(f"mute_changes: {path} line {number} is not 'name master x y orient status kind': {line!r}")
        name, master, x, y, orient, status, kind = fields
        if name in cells:
            sys.exit(f"mute_changes: {path} names {name} twice")
        cells[name] = (master, int(x), int(y), orient, status, kind)
    return cells


def microns(value):
    return f"{value / 1000:.3f}"


# CHANGES AGAINST THE START DATABASE
# A cell counts as moved when its place or its orientation differs, and as
# resized when its master differs under the same name.
start = read_cells(sys.argv[1])
final = read_cells(sys.argv[2])
out = Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

added = [f"{name} {cell[0]} {microns(cell[1])} {microns(cell[2])} {cell[5]}" for name, cell in final.items()
         if name not in start]
removed = [f"{name} {cell[0]}" for name, cell in start.items() if name not in final]
resized = []
moved = []
for name, cell in final.items():
    if name not in start:
        continue
    before = start[name]
    if cell[0] != before[0]:
        resized.append(f"{name} {before[0]} {cell[0]}")
    if cell[1:4] != before[1:4]:
        moved.append(f"{name} {cell[0]} {microns(before[1])} {microns(before[2])} {before[3]}"
                     f" {microns(cell[1])} {microns(cell[2])} {cell[3]}")

lists = {"cells_added": added, "cells_removed": removed, "cells_resized": resized, "cells_moved": moved}
for key, lines in lists.items():
    (out / f"{key}.txt").write_text("".join(line + "\n" for line in sorted(lines)))
summary = "".join(f"{key} {len(lines)}\n" for key, lines in lists.items())
(out / "summary.txt").write_text(summary)
print(summary, end="")
