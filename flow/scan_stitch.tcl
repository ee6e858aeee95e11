source flow/common.tcl

load_checkpoint 4_1_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# clock of a register
# Follows the clock net back through clock gates and buffers to its port.
proc clock_root {net} {
  global roots
  set start $net
  while {![info exists roots($net)]} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {![llength $ports]} {
        error "clock net [$start getName] has no driver"
      }
      set roots($net) [[lindex $ports 0] getName]
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [[$inst findITerm $input] getNet]
    if {$next eq "NULL"} {
      error "clock path through [$inst getName] is open"
    }
    set net $next
  }
  set roots($start) $roots($net)
  return $roots($net)
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# registers
# A synchronizer's first stage is the stage1 register of a sync_2ff.
set scan_master [$db findMaster $env(SCAN_FLOP_CELL)]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  lassign [center $inst] x y
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set first_stage [regexp {(^|[./])stage1(\\?\[\d+\\?\])?\$} [$inst getName]]
  lappend flops [list $inst $x $y $domain $first_stage]
}
set count [llength $flops]
set chains $env(SCAN_CHAINS)
puts "$count scan flops in [llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]] clock domains"

# chain order
# The die is cut into as many vertical strips as chains, each holding the
# same number of flops within one. Inside a strip the chain takes the flops of
# the other clock before those of SCAN_PORT_CLOCK, which the scan ports are
# timed against, so it changes clock at most once. It snakes through
# horizontal bands of SCAN_BAND_HEIGHT.
set band [database_units $env(SCAN_BAND_HEIGHT)]
set by_x [lsort -integer -index 1 $flops]
set orders {}
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $by_x $taken [expr {$taken + $size - 1}]]
  incr taken $size
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y domain
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$domain eq $env(SCAN_PORT_CLOCK)}] $row $along $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }

  # A chain never ends on a synchronizer's first stage, whose output must go
  # to its second stage alone. The last flop trades places with another of
  # its clock, or, where that clock has first stages only, the two clocks'
  # runs trade places.
  if {[lindex $order end 4]} {
    set last [expr {[llength $order] - 1}]
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![lindex $order $other 4] && [lindex $order $other 3] eq [lindex $order $last 3]} {
        set moved [lindex $order $last]
        lset order $last [lindex $order $other]
        lset order $other $moved
        break
      }
    }
  }
  if {[lindex $order end 4]} {
    set last_domain [lindex $order end 3]
    set order [concat [lsearch -all -inline -index 3 -exact $order $last_domain] \
                      [lsearch -all -inline -index 3 -not -exact $order $last_domain]]
  }
  if {[lindex $order end 4]} {
    error "chain $chain can only end on a synchronizer's first stage"
  }
  lappend orders $order
}

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_master [$db findMaster $env(LOCKUP_CELL)]
set buffer_master [$db findMaster $env(SCAN_BUFFER_CELL)]
set lines {}
set lockups 0
set serial 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  set previous_domain ""
  set previous_inst ""
  set chain_lockups 0
  foreach flop $order {
    lassign $flop inst x y domain

    # A latch open on the low phase of the launching clock holds the last bit
    # of one domain for half a cycle, so the next domain's first flop keeps
    # its hold margin.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      place_near $latch [list $x $y]
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [net_of [$inst findITerm QN] "scan_net_[incr serial]"]
    set previous_domain $domain
    set previous_inst $inst
  }

  # scan_out is tied low in the RTL. The port leaves the tie net and is driven
  # from the last flop through a buffer at the pin.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port_out getNet]
  if {$tie_net ne "NULL"} {
    $port_out disconnect
    if {![llength [$tie_net getBTerms]]} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$out_net ne "NULL"} {
    $out_net rename "scan_out_tie_$chain"
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin [lindex [$port_out getBPins] 0]
  set pin_box [$pin getBBox]
  set core [core_box]
  place_near $buffer [list [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}] \
                           [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]]

  set domains [lsort -unique [lmap flop $order {lindex $flop 3}]]
  lappend lines [format "chain %d  %5d flops  lockups %d  clocks %s  first %s  last %s" $chain \
    [llength $order] $chain_lockups [join $domains ,] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# chain file
# One line a chain: its ports and its flops from scan_in to scan_out.
set channel [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $channel "scan_in\[$chain\] [join [lmap flop [lindex $orders $chain] {[lindex $flop 0] getName}]] scan_out\[$chain\]"
}
close $channel

connect_supplies
puts [join $lines \n]
set channel [open $out/reports/4_2_scan.rpt w]
puts $channel [join $lines \n]
puts $channel "lockup latches     $lockups"
close $channel

write_db $out/4_2_scan_stitch.odb
