import sys
from pathlib import Path

# [FROZEN] TABLE OF THE ECO CONFIGURATION
# Written from the change lists of eco/mute_changes.py. Under except go the
# cells that a kept key sees changed: every removed and every moved cell
# (placement), and every added cell on a clock net (clock_tree: the new flops
# and any new leaf buffer). An added logic cell and a cell resized in place
# change neither key, and the command fails on an except name that matches no
# change. Names are TOML literal strings, since database names hold
# backslashes.
lists_dir = Path(sys.argv[1])
start = sys.argv[2]
output = Path(sys.argv[3])

names = set()
counts = {}
for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
    path = lists_dir / f"{key}.txt"
    if not path.is_file():
        sys.exit(f"mute_frozen: {path} is missing")
    lines = path.read_text().splitlines()
    counts[key] = len(lines)
    for number, line in enumerate(lines, 1):
        fields = line.split(" ")
        name = fields[0]
        if len(fields) < 2 or not name or "'" in name or "*" in name or "sky130" not in fields[1]:
            sys.exit(f"mute_frozen: {path} line {number} does not start with a cell name and its master: {line!r}")
        if key == "cells_added" and fields[-1] not in ("clock", "logic"):
            sys.exit(f"mute_frozen: {path} line {number} does not end with clock or logic: {line!r}")
        if key in ("cells_removed", "cells_moved") or (key == "cells_added" and fields[-1] == "clock"):
            names.add(name)
if not names:
    sys.exit(f"mute_frozen: the lists in {lists_dir} name no cell")

except_lines = "".join(f"    '{name}',\n" for name in sorted(names))
reason = (f"the DAC mute ECO of release 1.1 removes {counts['cells_removed']} cells (the old cones' gates and "
          f"what the timing ECO takes out), moves {counts['cells_moved']} (legalization within the windows of its "
          f"changes) and puts its new flops on existing clock leaves; eco/mute_changes.py lists them against the "
          f"start database")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(
    "# Written by eco/mute_frozen.py from the ECO's change lists (make eco-mute-frozen).\n"
    "[frozen]\n"
    f'start = "{start}"\n'
    'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
    f"except = [\n{except_lines}]\n"
    f'reason = "{reason}"\n')
print(f"mute_frozen: {len(names)} cells under except")
