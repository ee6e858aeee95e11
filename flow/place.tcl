source flow/common.tcl

load_checkpoint 4_2_scan_stitch
read_sdc $env(FUNC_SDC)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)

# input buffers
# Every data input gets a buffer of its own at the pin, so that no port drives
# logic across the core. Clock ports and scan_en, which is held by case
# analysis here, are left to the tree and to repair_design.
buffer_ports -inputs -buffer_cell $env(PORT_BUFFER_CELL)

# output buffers
# Outputs come from flops, their inverters or tie cells, except ahb_hreadyout
# and ahb_hresp, which come from the hresetn gate. An output driven by any
# other gate gets a buffer at the pin.
buffer_gate_outputs

# electrical repair
# repair_design skips a net held constant by case analysis, so scan_en is set
# free while it buffers the scan enable tree and the chain nets along with the
# slew, capacitance and fanout misses of synthesis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement

# setup repair
# Ideal clocks at the slow corner. Sizing may move a path to SLVT, whose share
# is reported below against the specification's 25%.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# report
estimate_parasitics -placement
set report $out/reports/4_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# vt mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set channel [open $report a]
puts $channel [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel
puts [exec head -4 $report]
puts [exec grep "^Design area\\|^SLVT" $report]

write_db $out/4_place.odb
