source flow/common.tcl

load_checkpoint 5_5_eco_lockup

# fill
# Filler cells carry only the rails, so they go in after routing. Decap cells
# are left out because their metal could break spacing to the routed wires.
filler_placement $env(FILL_CELLS)
connect_supplies
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
