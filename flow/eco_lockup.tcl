source flow/common.tcl

load_checkpoint 5_4_eco_hold $env(TIMING_CORNERS)
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(TRUNK_LAYERS)
extract_routed $out/5_5_eco_lockup_input.spef
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $env(LOCKUP_CELL)]

proc pin_slew {pin} {
  return [format %.1f [get_property [get_pins $pin] slew_max]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [format %.1f [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
}

# lockup latches
# Stitching puts each latch beside the first flop of the next clock, but the
# latch is clocked with the flop before it, so its clock wire runs from that
# flop's leaf across the core (r22: 110 um, 81.8 ps at the clock pin at TT).
# Each latch moves beside the flop that drives its D, whose leaf it shares.
detailed_placement
set state [snapshot_connections]
global_route -start_incremental
set lines {}
set latches {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lockup_master} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [driver_of [[$inst findITerm D] getNet]]
  if {[[$source findITerm CLK] getNet] ne $clock_net} {
    error "[$inst getName] is not clocked with [$source getName], the flop before it"
  }
  set leaf [driver_of $clock_net]
  set before [list [distance $leaf $inst] [pin_slew [$inst getName]/CLK]]
  lassign [$source getLocation] x y
  $inst setLocation $x $y
  lappend latches $inst [$source getName] $leaf $before
}

# Only the latches move. Every other placed cell is locked for the run and
# released after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lockup_master && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched [unroute_touched_nets $state]
global_route -end_incremental -verbose
connect_supplies

# route
# As in the hold stage, every signal net is routed again.
set markers [route_every_net $out/reports/5_5_eco_lockup_drc.rpt]
write_db $out/5_5_eco_lockup.odb

# after
extract_routed $out/5_5_eco_lockup.spef
set report $out/reports/5_5_eco_lockup.rpt
set channel [open $report w]
puts $channel [format "%-16s %-40s %-28s %22s %22s" latch "launching flop" leaf \
  "before: wire, slew SS" "after: wire, slew SS"]
foreach {inst source leaf before} $latches {
  set after [list [distance $leaf $inst] [pin_slew [$inst getName]/CLK]]
  puts $channel [format "%-16s %-40s %-28s %12s um %5s ps %12s um %5s ps" [$inst getName] $source \
    [$leaf getName] {*}$before {*}$after]
}
puts $channel "nets changed: $touched; every signal net routed again"
puts $channel "router markers: $markers"
close $channel

foreach mode {func shift} {
  set env(ECO_REPORT) $mode
  set env(ECO_CHECKPOINT) 5_5_eco_lockup
  exec openroad -no_init -no_splash -exit -threads $env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
}
puts [exec cat $report]
