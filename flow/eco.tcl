source flow/common.tcl

# timing after routing
# Run by the routing session below in processes of its own, one a mode, on
# the database that it wrote, and in the same way by the hold stage after it
# (ECO_CHECKPOINT). The shift SDC cannot follow the func SDC in one session
# (see the shift stage), and the shift hold cells were repaired before every
# net was routed again, so shift hold is timed here once more.
if {[info exists env(ECO_REPORT)]} {
  set checkpoint [expr {[info exists env(ECO_CHECKPOINT)] ? $env(ECO_CHECKPOINT) : "5_3_eco"}]
  load_checkpoint $checkpoint $env(TIMING_CORNERS)
  set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(TRUNK_LAYERS)
  extract_routed $out/$checkpoint.spef
  set ::clock_tree_built 1
  set report $out/reports/$checkpoint.rpt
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

# many loads over resistive wire
# A buffer that drives many loads over a long, thin net can meet its slew at
# its own pin and miss it at the far loads. After global routing of r13 and
# r14, which are alike to that stage, place9670 (BUFx24) drives 71 OAI21x1
# inputs over 25 um, with 314 ps at the far loads at FF on the router's
# estimate; on r13 the net behind the ECO stage's repair buffer wire19150, 70
# of those inputs, reached 0.381 ns against 0.32 ns after routing. A net with more than max_loads
# loads whose worst load slew is within margin percent of the limit is split
# here instead: its loads are halved by position across the longer side until
# each group has at most max_loads, and each group gets a buffer of its own at
# its centre. Clock nets are left to the tree.
proc split_slow_nets {limit margin max_loads buffer_cell prefix} {
  set block [ord::get_db_block]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[string tolower [[$iterm getMTerm] getName]] eq "clk" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$clock || [llength $loads] <= $max_loads} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $threshold} {
      lappend nets [list $net $loads $worst]
    }
  }
  set count 0
  foreach entry $nets {
    lassign $entry net loads worst
    set groups [split_by_position $loads $max_loads]
    puts [format "split %s: %d loads, worst slew %.1f ps, %d groups" [$net getName] [llength $loads] $worst [llength $groups]]
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach iterm $group {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set x [microns [expr {$sx / [llength $group]}]]
      set y [microns [expr {$sy / [llength $group]}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
  }
  return $count
}

proc split_by_position {iterms max_loads} {
  if {[llength $iterms] <= $max_loads} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] [$iterm getInst] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
            [split_by_position [lrange $sorted $half end] $max_loads]]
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

# many loads over resistive wire
# insert_buffer stopped with a floating point exception in the placer
# (dpl::Opendp::pointOffMacro) in a session where detailed_placement had not
# run, so it runs first; on the legal routed database it moves no cell. Nets
# with more than 24 loads and a load slew within 10% of the kit's 320 ps limit
# (the specification's 0.32 ns) get a BUFx6f for each group of loads by
# position (split_slow_nets above).
detailed_placement
set split [split_slow_nets 320 10 24 BUFx6f_ASAP7_75t_L eco_split]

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
# As in the shift session, congestion of the incremental global route is
# allowed and reported (r14's shift session stopped on it with GRT-0116), and
# the detailed router's markers judge the result.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/reports/5_3_congestion.rpt
connect_supplies

# route
set markers [route_every_net $out/reports/5_3_eco_drc.rpt]

set channel [open $report a]
puts $channel "nets changed by the repair: $touched with wires, $unrouted without wires; every signal net routed again"
puts $channel "buffers that split nets by position: $split"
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
