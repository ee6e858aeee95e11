source flow/common.tcl

load_checkpoint 2_scan

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rows. M5 runs over the whole core and the macros, where
# it lands on their M4 supply rails. M6 and M7 form the mesh that the package
# feed points reach, each within its track share, and nothing is drawn above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pitch divides the macro step and each VDD and VSS pair is centred in
# a channel, so that the short rows beside every macro reach the grid.
set macro_master [[ord::get_db] findMaster [lindex $env(MACRO_NAMES) 0]]
set step [expr {$env(MACRO_CHANNEL) + [microns [$macro_master getWidth]]}]
set m5_pitch [expr {$step / $env(GRID_M5_PER_MACRO)}]
set m5_offset [expr {$env(MACRO_CHANNEL) / 2.0 - $env(GRID_M5_WIDTH) - $env(GRID_M5_SPACING) / 2.0}]
add_pdn_stripe -grid core -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $env(GRID_M6_WIDTH) -spacing $env(GRID_M6_SPACING) \
  -pitch $env(GRID_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $env(GRID_M7_WIDTH) -spacing $env(GRID_M7_SPACING) \
  -pitch $env(GRID_M7_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays stand 34 nm apart and the deck asks for 45, so the
# cuts are spread to the pitch that passed its spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $env(GRID_CUT_PITCH) $env(GRID_CUT_PITCH)]

# macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/3_pdn.odb
