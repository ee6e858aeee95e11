source flow/common.tcl

load_checkpoint 3_pdn
read_sdc $env(FUNC_SDC)

# Clock nets are estimated on M5, which the tree is built on, rather than at
# the platform's average clock wire.
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)

global_placement -timing_driven -density $env(PLACE_DENSITY)

write_db $out/4_1_global_place.odb
