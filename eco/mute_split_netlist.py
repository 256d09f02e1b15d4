"""Splices the mapped cofactors of eco/mute_split.tcl into the new synthesis.

Usage: mute_split_netlist.py NETLIST SPLIT_DIR START_PINS CUTS

The written SPLIT_DIR/1_split.v is the new synthesis with each split pin
driven by the mapped cofactor module, whose gates and nets are flattened into
the top under the prefix mute_split/. The released input of each split pin
is a net of its own, mute_split_released_K, left without a driver: the cones
end there (SPLIT_DIR/cuts.txt names it equal to the net on that pin in the
start database, START_PINS), so the patch takes the pin's released next
state from the database. 1_split.v is an input of the cone search only; the
patched database is proved equal to the new synthesis itself.
"""
import re
import sys
from pathlib import Path

netlist_path, split_dir, start_pins_path, cuts_path = (Path(argument) for argument in sys.argv[1:5])
top = "maroon_dpd"
prefix = "mute_split"


def fail(message):
    sys.exit(f"mute_split_netlist: {message}")


IDENTIFIER = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"


def plain(token):
    return token[1:-1] if token.startswith("\\") else token


# RECORDS OF THE SPLIT
targets = {}
ports = {}
for line in (split_dir / "split.txt").read_text().splitlines():
    fields = line.split(" ")
    if fields[0] == "target":
        targets[int(fields[1])] = (fields[2], fields[3])
    elif fields[0] == "port" and len(fields) >= 5:
        ports[fields[2]] = fields[3:]
    elif fields[0] != "unsplit":
        fail(f"unparsed line in split.txt: {line!r}")
if not targets:
    fail("split.txt names no split pin")

start_pins = {}
for line in start_pins_path.read_text().splitlines():
    fields = line.split(" ")
    if len(fields) != 3:
        fail(f"unparsed line in {start_pins_path}: {line!r}")
    start_pins[(fields[0], fields[1])] = fields[2]

# NETS OF THE NEW SYNTHESIS
# A leaf named NAME[BIT] is a bit of a bus where the top declares NAME as one,
# and an escaped name otherwise.
text = netlist_path.read_text()
module_start = text.find(f"\nmodule {top}(")
if module_start < 0:
    fail(f"{netlist_path} has no module {top}")
header_end = text.find(");\n", module_start) + 3
module_end = text.find("\nendmodule", header_end)
declared = re.findall(r"^\s*(?:wire|input|output)\s+(\[\d+:\d+\]\s+)?(" + IDENTIFIER + r")\s*;",
                      text[header_end:module_end], re.M)
buses = {plain(name) for width, name in declared if width}
scalars = {name for width, name in declared if not width}


def reference(name):
    """The Verilog reference to the top's net of this plain name."""
    if f"\\{name} " in scalars:
        return f"\\{name} "
    if name in scalars:
        return name
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        bus = match.group(1)
        return (bus if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", bus) else f"\\{bus} ") + f"[{match.group(2)}]"
    fail(f"net {name} is not declared in {netlist_path}")


# MAPPED MODULE
# Port tokens become the top's nets; every other name gets the prefix.
mapped = (split_dir / "cofactors_mapped.v").read_text()
match = re.search(r"\nmodule maroon_dpd_mute_split\(.*?\);\n(.*?)\nendmodule", mapped, re.S)
if not match:
    fail("cofactors_mapped.v has no module maroon_dpd_mute_split")
port_nets = {}
for name, record in ports.items():
    kind = record[0]
    if kind == "released":
        port_nets[name] = f"\\{prefix}_released_{name.split('/')[1]} "
    elif kind == "out":
        port_nets[name] = f"\\{prefix}_out_{name.split('/')[1]} "
    elif kind == "net":
        port_nets[name] = reference(record[1])
    else:
        fail(f"unknown port kind {kind}")


def rename(token):
    name = plain(token)
    if name in port_nets:
        return port_nets[name]
    return f"\\{prefix}/{name} "


body = []
declared = set()
for line in match.group(1).splitlines():
    stripped = line.strip()
    if not stripped:
        continue
    if m := re.fullmatch(r"(input|output|wire)\s+(" + IDENTIFIER + r")\s*;", stripped):
        if plain(m.group(2)) in port_nets:
            continue
        body.append(f"  wire {rename(m.group(2))};")
        declared.add(plain(m.group(2)))
    elif m := re.fullmatch(r"(sky130_fd_sc_hd__\w+)\s+(" + IDENTIFIER + r")\s*\(", stripped):
        body.append(f"  {m.group(1)} {rename(m.group(2))} (")
    elif m := re.fullmatch(r"\.(\w+)\((" + IDENTIFIER + r"|1'[bh][01])\s*\)(,?)", stripped):
        value = m.group(2) if m.group(2).startswith("1'") else rename(m.group(2))
        body.append(f"    .{m.group(1)}({value}){m.group(3)}")
    elif stripped == ");":
        body.append("  );")
    elif m := re.fullmatch(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|1'[bh][01])\s*;", stripped):
        value = m.group(2) if m.group(2).startswith("1'") else rename(m.group(2))
        body.append(f"  assign {rename(m.group(1))} = {value};")
    else:
        fail(f"unparsed line in cofactors_mapped.v: {line!r}")

# TOP
# New nets after the header, the split pins reconnected, the gates at the end.
declarations = []
cut_lines = []
module = text[header_end:module_end]
for index, (owner, pin) in sorted(targets.items()):
    declarations.append(f"  wire \\{prefix}_released_{index} ;")
    declarations.append(f"  wire \\{prefix}_out_{index} ;")
    if (owner, pin) not in start_pins:
        fail(f"the start database gives no net on {owner}/{pin}")
    cut_lines.append(f"{prefix}_released_{index} {start_pins[(owner, pin)]} equal\n")
    head = (re.search(r"^  \S+ " + re.escape(f"\\{owner} ") + r" ?\($", module, re.M)
            or re.search(r"^  \S+ " + re.escape(owner) + r" \($", module, re.M))
    if not head:
        fail(f"instance {owner} is not in {netlist_path}")
    end = module.find("\n  );", head.end())
    block = module[head.end():end]
    out_net = f"\\{prefix}_out_{index} "
    new_block, count = re.subn(r"(\n\s+\." + re.escape(pin) + r"\()[^\n]*?(\),?)$",
                               lambda found: found.group(1) + out_net + found.group(2), block, flags=re.M)
    if count != 1:
        fail(f"pin {pin} of {owner} found {count} times")
    module = module[:head.end()] + new_block + module[end:]

output = text[:header_end] + "\n".join(declarations) + "\n" + module + "\n" + "\n".join(body) + text[module_end:]
(split_dir / "1_split.v").write_text(output)
(split_dir / "cuts.txt").write_text(cuts_path.read_text() + "".join(cut_lines))
print(f"mute_split_netlist: {len(targets)} pins split, {sum(1 for line in body if line.startswith('  sky130'))} mapped gates")
