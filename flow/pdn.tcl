source flow/platform.tcl
set out $::env(DESIGN_DIR)

read_db $out/3_floorplan.odb

# VOLTAGE DOMAIN
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Strap widths and pitches are derived for 3% static drop in the
# floorplan notes. Supplies enter at the met5 strap ends on the west and east
# edges, where the straps are made block pins.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 55.2
set met5_width 6.4
set met5_pitch 60.0

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The met5 straps cross each macro. Upright macros meet them with their met4
# supply pins on the east and west sides. A turned macro has those pins along
# its north and south sides, parallel to the straps, so it connects through its
# met3 supply pins, which the turn stands upright.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -cells $sram_master -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_upright -layers {met4 met5}

define_pdn_grid -name macro_turned -voltage_domains CORE -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {met3 met5}
add_pdn_connect -grid macro_turned -layers {met4 met5}

pdngen

# GRID CHECKS
# Every instance pin is on its supply, and both nets reach their block pins.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt
}

write_db $out/4_pdn.odb
