include = "signoff/maroon_dpd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/maroon_dpd/1_synth.v"
odb = "build/maroon_dpd/8_final.odb"
gds = "build/maroon_dpd/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/maroon_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maroon_dpd_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
