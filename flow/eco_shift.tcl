source flow/common.tcl

# Hold in shift mode is repaired in a session of its own, because the port
# delays that count from the mean clock arrival cannot be replaced once set,
# so the func SDC cannot follow in the same session.
load_checkpoint 5_2_route $env(TIMING_CORNERS)
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(TRUNK_LAYERS)

# parasitics
# Placement estimates come first and the extraction overwrites them, so that
# repair has an estimate source for the nets it edits. Without one an edited
# net is timed with its pin loads alone.
estimate_parasitics -placement
extract_routed $out/5_3_eco_shift.spef
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
# the SDC's scan_en case analysis every gated register would go untimed here.
# scan_en is set free instead, which times the D and SI paths alike.
unset_case_analysis [get_ports scan_en]

set report $out/reports/5_3_eco_shift.rpt
close [open $report w]
append_timing $report "shift, before the hold repair, extracted parasitics" min
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report

# repair
# insert_buffer, which places the delay cells by script, stopped with a
# floating point exception in the placer (dpl::Opendp::pointOffMacro) in a
# session where detailed_placement had not run, so it runs first; on the
# legal routed database it moves no cell.
detailed_placement
set state [snapshot_connections]
global_route -start_incremental
set delay_cells [repair_hold_rounds $env(HOLD_DELAY_CELL) eco_shift_hold $env(ECO_HOLD_MARGIN)]
legalize_new_cells $state
set touched [unroute_touched_nets $state]
set unrouted [unrouted_nets]
# With the hold margin of 15 ps, r14's repair added hold buffers on 2,652
# shift endpoints (2,647 new cells legalized), and the incremental global route of their nets stopped with
# GRT-0116 (congestion). Their guides only lead the detailed router, which
# routes every signal net again in the func session, so congestion is allowed
# here and reported.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/reports/5_3_shift_congestion.rpt
connect_supplies

# report
append_timing $report "\nshift, after the hold repair ($delay_cells delay cells by script), $touched routed nets changed, $unrouted nets to route, edited nets estimated" min
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_design_area >> $report
puts [exec cat $report]

write_db $out/5_3_eco_shift.odb
