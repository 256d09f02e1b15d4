import sys
from pathlib import Path

# [FROZEN] TABLE OF THE ECO CONFIGURATION
# Written from the change lists of eco/mute_changes.py. Every cell that the
# lists name, and only those, goes under except. Names are TOML literal
# strings, since database names hold backslashes.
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
        if len(fields) < 2 or not name or "'" in name or "*" in name or fields[1].find("sky130") < 0:
            sys.exit(f"mute_frozen: {path} line {number} does not start with a cell name and its master: {line!r}")
        names.add(name)
if not names:
    sys.exit(f"mute_frozen: the lists in {lists_dir} name no cell")

except_lines = "".join(f"    '{name}',\n" for name in sorted(names))
reason = (f"cells that the DAC mute ECO of release 1.1 added ({counts['cells_added']}), removed "
          f"({counts['cells_removed']}), resized ({counts['cells_resized']}) or moved ({counts['cells_moved']}) "
          f"against the start database, as eco/mute_changes.py lists them: the cones of the changed registers, "
          f"the new flops on their clock leaves and chains, legalization and the timing ECO's repairs")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(
    'include = ["signoff/maroon_dpd_mute.toml"]\n'
    "\n"
    "[frozen]\n"
    f'start = "{start}"\n'
    'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
    f"except = [\n{except_lines}]\n"
    f'reason = "{reason}"\n')
print(f"mute_frozen: {len(names)} cells under except")
