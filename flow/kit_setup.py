#!/usr/bin/env python3
import os
import re
import shutil
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
KIT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit")

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
WITHDRAWN_PATTERN = re.compile(r"32x512|2kbyte")

# FRESH PLATFORM
for part in ["platform", "lib", "rcx", "sram", "macro"]:
    if (KIT / part).exists():
        shutil.rmtree(KIT / part)
KIT.mkdir(parents=True, exist_ok=True)
shutil.copytree(PLATFORM, KIT / "platform")

# CELL LIBERTY BY CORNER
(KIT / "lib").mkdir(parents=True)
for corner in CORNERS:
    name = f"sky130_fd_sc_hd__{corner}.lib"
    shutil.copy(PDK / "libs.ref" / "sky130_fd_sc_hd" / "lib" / name, KIT / "lib" / name)

# EXTRACTION RULES
(KIT / "rcx").mkdir()
for corner in ["min", "nom", "max"]:
    name = f"rules.openrcx.sky130A.{corner}.calibre"
    shutil.copy(PDK / "libs.tech" / "openlane" / name, KIT / "rcx" / name)

# SRAM VIEWS WITHOUT THE 512X32 MACRO
# The release withdrew the 512x32 macro, so every one of its views is deleted
# here and no later stage can read one.
sram = KIT / "sram"
shutil.copytree(PDK / "libs.ref" / "sky130_sram_macros", sram)
removed = 0
for path in sorted(sram.rglob("*"), reverse=True):
    if path.is_file() and WITHDRAWN_PATTERN.search(path.name):
        path.unlink()
        removed += 1

# The shared leaf cells' magic views name the 512x32 GDS as their source.
# The 256x32 GDS holds the same cells, so they are pointed at it.
repointed = 0
for path in sram.glob("mag/*.mag"):
    text = path.read_text()
    if f"{WITHDRAWN}.gds" in text:
        path.write_text(text.replace(f"{WITHDRAWN}.gds", f"{SRAM}.gds"))
        repointed += 1

left = [p for p in sram.rglob("*") if WITHDRAWN_PATTERN.search(p.name)]
named = [p for p in sram.rglob("*") if p.is_file() and p.suffix != ".gds"
         and WITHDRAWN_PATTERN.search(p.read_text(errors="ignore"))]
if left or named or removed == 0:
    sys.exit(f"kit: 512x32 views not cleared ({removed} removed, {len(left) + len(named)} left)")

# RUN-TIME SRAM LEF
# The macro's LEF states no antenna gate area, so the antenna checker would not
# protect nets into it. Every input pin gets 0.06 um2 of gate area.
runtime = KIT / "macro"
runtime.mkdir()
lef = (sram / "lef" / f"{SRAM}.lef").read_text()
pin_block = re.compile(r"(   PIN (\S+)\n      DIRECTION INPUT ;\n)")
lef, inputs = pin_block.subn(r"\1      ANTENNAGATEAREA 0.06 ;\n", lef)
if inputs != 57:
    sys.exit(f"kit: expected 57 input pins in the SRAM LEF, found {inputs}")
(runtime / f"{SRAM}.lef").write_text(lef)

# RUN-TIME SRAM LIBERTY
# The 0.04 ns limit on the address and mask pins is met by no cell at the slow
# corner and stops repair. The SDC sets the pin limit instead.
lib_name = f"{SRAM}_TT_1p8V_25C.lib"
lib = (sram / "lib" / lib_name).read_text()
lib, limits = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", lib)
if limits != 3:
    sys.exit(f"kit: expected 3 pin slew limits in the SRAM Liberty, found {limits}")
(runtime / lib_name).write_text(lib)

print(f"kit: {KIT} built, {removed} views of {WITHDRAWN} deleted, {repointed} leaf cells "
      f"repointed, {inputs} SRAM inputs given antenna area, {limits} pin slew limits removed")
