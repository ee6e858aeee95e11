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

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    while {[$block findNet "scan_net_[incr ::scan_serial]"] ne "NULL"} {}
    set net [odb::dbNet_create $block "scan_net_$::scan_serial"]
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

# scan flops
# One entry a flop: instance, centre, clock port and whether it is a
# synchronizer's first stage, the stage1 register of a sync_2ff.
proc scan_flops {} {
  set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $scan_master} {
      continue
    }
    lassign [center $inst] x y
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    set first_stage [regexp {(^|[./])stage1(\\?\[\d+\\?\])?\$} [$inst getName]]
    lappend flops [list $inst $x $y $domain $first_stage]
  }
  return $flops
}

# A synchronizer's first stage must feed its second stage alone, so it never
# ends a chain or a run of its clock, where its output would drive scan_out or
# a lockup latch. Scan inputs of the next flop of its own clock do not count.
# The last flop of a run trades places with the nearest flop of that run that
# is no first stage, or, at the end of a chain whose last run has first stages
# only, the two clocks' runs trade places.
proc run_ends {order} {
  set ends {}
  set count [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    if {$index == $count - 1 || [lindex $order [expr {$index + 1}] 3] ne [lindex $order $index 3]} {
      lappend ends $index
    }
  }
  return $ends
}

proc keep_first_stage_inside {order chain} {
  foreach last [run_ends $order] {
    if {![lindex $order $last 4]} {
      continue
    }
    set domain [lindex $order $last 3]
    for {set other [expr {$last - 1}]} {$other >= 0 && [lindex $order $other 3] eq $domain} {incr other -1} {
      if {![lindex $order $other 4]} {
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
  foreach last [run_ends $order] {
    if {[lindex $order $last 4]} {
      error "chain $chain: [[lindex $order $last 0] getName] ends a run of its clock and is a synchronizer's first stage"
    }
  }
  return $order
}

# links a chain from scan_in, or from the net given, through its flops and
# returns the QN net of the last flop and the number of lockup latches
proc stitch_chain {chain order {previous ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$previous eq ""} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port_in connect $previous
    }
  }
  set previous_domain ""
  set previous_inst ""
  set lockups 0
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
    }

    # Placement buffers scan_en, so an SE that is already connected is left
    # on its buffer.
    [$inst findITerm SI] connect $previous
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      [$inst findITerm SE] connect $scan_enable
    }
    set previous [net_of [$inst findITerm QN]]
    set previous_domain $domain
    set previous_inst $inst
  }
  return [list $previous $lockups]
}

proc chain_summary {chain order lockups} {
  set domains [lsort -unique [lmap flop $order {lindex $flop 3}]]
  return [format "chain %d  %5d flops  lockups %d  clocks %s  first %s  last %s" $chain \
    [llength $order] $lockups [join $domains ,] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# chain file
# One line a chain: its ports and its flops from scan_in to scan_out.
proc write_chain_record {orders} {
  set channel [open $::out/scan_chains.txt w]
  set chain 0
  foreach order $orders {
    puts $channel "scan_in\[$chain\] [join [lmap flop $order {[lindex $flop 0] getName}]] scan_out\[$chain\]"
    incr chain
  }
  close $channel
}
