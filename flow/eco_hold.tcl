source flow/common.tcl

# hold endpoints of one mode
# Run by the session below in a process a mode, on the extraction of the
# routed ECO result. Each register or macro pin whose hold slack at a timing
# corner is below the margin is listed with that slack and with its setup
# slack in func, which the func process also gives for the pins that the
# shift process listed.
if {[info exists env(HOLD_LIST)]} {
  load_checkpoint 5_3_eco $env(TIMING_CORNERS)
  foreach corner $env(TIMING_CORNERS) {
    read_spef -corner $corner $out/5_4_eco_hold_input.spef
  }
  set ::clock_tree_built 1
  set margin $env(ECO_ROUTED_HOLD_MARGIN)
  set listed {}
  if {$env(HOLD_LIST) eq "shift"} {
    read_sdc $env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
  } else {
    read_sdc $env(FUNC_SDC)
    set channel [open $out/reports/5_4_hold_shift.txt]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line name slack
      dict set listed $name [list $slack shift]
    }
    close $channel
  }
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    set name [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {![dict exists $listed $name] || $slack < [lindex [dict get $listed $name] 0]} {
      dict set listed $name [list $slack $env(HOLD_LIST)]
    }
  }
  set channel [open $out/reports/5_4_hold_$env(HOLD_LIST).txt w]
  dict for {name entry} $listed {
    set setup ""
    if {$env(HOLD_LIST) eq "func" && [llength [get_pins -quiet $name]]} {
      set paths [find_timing_paths -path_delay max -to [get_pins -quiet $name]]
      set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    puts $channel [list $name {*}$entry $setup]
  }
  close $channel
  exit
}

load_checkpoint 5_3_eco $env(TIMING_CORNERS)
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(TRUNK_LAYERS)
extract_routed $out/5_4_eco_hold_input.spef
set ::clock_tree_built 1
set block [ord::get_db_block]

# endpoints
# Every endpoint within ECO_ROUTED_HOLD_MARGIN of zero in either mode is
# listed, shift first.
foreach mode {shift func} {
  set env(HOLD_LIST) $mode
  exec openroad -no_init -no_splash -exit -threads $env(THREADS) flow/eco_hold.tcl >@ stdout 2>@ stderr
}
unset env(HOLD_LIST)
set channel [open $out/reports/5_4_hold_func.txt]
set endpoints [split [string trim [read $channel]] \n]
close $channel

set report $out/reports/5_4_eco_hold.rpt
set channel [open $report w]
puts $channel "endpoints within $env(ECO_ROUTED_HOLD_MARGIN) ps of a hold miss on the routed ECO result: [llength $endpoints]"
puts $channel [format "%-60s %9s %6s %9s  %s" pin hold mode setup action]
close $channel

# delay cells
# One delay cell goes straight before each listed pin, unless the pin is a
# port or its func setup slack at SS is under ECO_ROUTED_SETUP_ROOM, which
# the cell would take. insert_buffer needs detailed_placement in the session
# (see the ECO stage); on the legal routed database it moves no cell.
detailed_placement
set state [snapshot_connections]
global_route -start_incremental
set inserted 0
foreach line [lsort -real -index 1 $endpoints] {
  lassign $line name slack mode setup
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set action "port, left"
  } elseif {$setup ne "none" && $setup < $env(ECO_ROUTED_SETUP_ROOM)} {
    set action "setup too small, left"
  } else {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    insert_buffer -buffer_cell $env(HOLD_DELAY_CELL) -load_pins $pin \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name eco_routed_hold_$inserted -net_name eco_routed_hold_net_$inserted
    set action "eco_routed_hold_$inserted"
    incr inserted
  }
  set channel [open $report a]
  puts $channel [format "%-60s %9.1f %6s %9s  %s" $name $slack $mode $setup $action]
  close $channel
}
legalize_new_cells $state
set touched [unroute_touched_nets $state]
set unrouted [unrouted_nets]
global_route -end_incremental -verbose
connect_supplies

# route
# Routing only the changed nets was tried here on r14 and flooded as in the
# ECO stage (see route_every_net), so every net is routed again. A full route
# after so small a change moves slack by a few ps, which the margin covers.
set markers [route_every_net $out/reports/5_4_eco_hold_drc.rpt]

set channel [open $report a]
puts $channel "delay cells: $inserted"
puts $channel "nets changed: $touched with wires, $unrouted without wires; every signal net routed again"
puts $channel "router markers: $markers"
close $channel
write_db $out/5_4_eco_hold.odb

# after
foreach mode {func shift} {
  set env(ECO_REPORT) $mode
  set env(ECO_CHECKPOINT) 5_4_eco_hold
  exec openroad -no_init -no_splash -exit -threads $env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
}
puts [exec cat $report]
