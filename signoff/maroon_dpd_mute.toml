include = "signoff/maroon_dpd.limits.toml"

# The command reads the files that design.json names from the folder where it
# runs, so it runs in the patched copy (make eco-mute-logic), where
# design.json is the patched one. The ECO's own files lie beside the copy.
design = "design.json"

# About 140,000 cells on 3.2 mm2: every tool gets three times its usual time.
patience = 3

[files]
synth = "../synth/1_synth.v"
odb = "../patch/maroon_dpd_mute.odb"

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "../../kit/macro/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SCAN
# A new flop gets its scan twin in the patch, and its scan input is stitched
# with the chains after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in placement, and the RTL ties scan_out low"
