source flow/common.tcl
source flow/clock_estimate.tcl

load_checkpoint 5_0_scan $env(TIMING_CORNERS)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
estimate_parasitics -placement
estimate_rule_nets

# timing repair
# Hold is repaired at both corners with scan_en free, so shift paths along the
# chains are covered together with functional ones.
repair_timing -setup -setup_margin 0 -max_utilization 70
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $env(HOLD_MARGIN) -max_utilization 70
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
connect_supplies

# report
estimate_parasitics -placement
set report $out/reports/5_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
foreach corner $env(TIMING_CORNERS) {
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew >> $report
report_design_area >> $report
puts [exec head -8 $report]

write_db $out/5_cts.odb
