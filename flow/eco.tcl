source flow/common.tcl

# timing after routing
# Run by the routing session below in processes of its own, one a mode, on
# the database that it wrote. The shift SDC cannot follow the func SDC in one
# session (see the shift stage), and the shift hold cells were repaired
# before every net was routed again, so shift hold is timed here once more.
if {[info exists env(ECO_REPORT)]} {
  load_checkpoint 5_3_eco $env(TIMING_CORNERS)
  set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(TRUNK_LAYERS)
  extract_routed $out/5_3_eco.spef
  set ::clock_tree_built 1
  set report $out/reports/5_3_eco.rpt
  if {$env(ECO_REPORT) eq "shift"} {
    read_sdc $env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    append_timing $report "\nshift, after the repair and routing, extracted parasitics, scan_en free" min
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
    exit
  }
  read_sdc $env(FUNC_SDC)
  append_timing $report "\nfunc, after the repair and routing, extracted parasitics"
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  exit
}

load_checkpoint 5_3_eco_shift $env(TIMING_CORNERS)
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(TRUNK_LAYERS)

# parasitics
# As in the shift stage, placement estimates stand behind the extraction for
# the nets that repair edits and for the nets of the shift hold cells, which
# have no wires yet.
estimate_parasitics -placement
extract_routed $out/5_3_eco_input.spef
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set block [ord::get_db_block]

set report $out/reports/5_3_eco.rpt
close [open $report w]
append_timing $report "func, before the repair, extracted parasitics (nets of the shift hold cells estimated)"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set state [snapshot_connections]
global_route -start_incremental

# output buffers
# Outputs driven by a gate other than a flop, buffer, inverter or tie cell get
# a buffer at the pin, as in placement. Databases built before that rule came
# in lack them on ahb_hreadyout and ahb_hresp.
buffer_gate_outputs

# repair
# Buffer removal is left out of setup repair so that the shift hold cells
# stay in place.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_utilization 75
unset_case_analysis [get_ports scan_en]
set delay_cells [repair_hold_rounds $env(HOLD_DELAY_CELL) eco_hold $env(ECO_HOLD_MARGIN)]
set_case_analysis 0 [get_ports scan_en]
legalize_new_cells $state
set touched [unroute_touched_nets $state]
set unrouted [unrouted_nets]
global_route -end_incremental -congestion_report_file $out/reports/5_3_congestion.rpt
connect_supplies

# route
# With the wires of the untouched nets kept, the router's first pass on r11
# ended with 3,259,948 markers (Rect Only, Short and Min Area, most on M2 and
# M3, over the whole block) against 6,169 at 30% of the first pass of r11's
# full route, so every signal wire is removed and all nets are routed again
# along the updated guides.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count $env(THREADS)
detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -droute_end_iter $env(ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1
set markers 0
if {[file exists $out/reports/5_3_eco_drc.rpt]} {
  set channel [open $out/reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set channel [open $report a]
puts $channel "nets changed by the repair: $touched with wires, $unrouted without wires; every signal net routed again"
puts $channel "delay cells by script: $delay_cells"
puts $channel "router markers: $markers"
close $channel
write_db $out/5_3_eco.odb

# after
# OpenSTA crashed (signal 11 in sta::Sta::endpointViolationCount) when the
# routed result was timed in this session on r12, after every signal wire had
# been destroyed and routed again, so it is timed in new processes.
foreach mode {func shift} {
  set env(ECO_REPORT) $mode
  exec openroad -no_init -no_splash -exit -threads $env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
}
puts [exec cat $report]
