source flow/common.tcl
source flow/clock_estimate.tcl
source flow/stitch.tcl

load_checkpoint 5_0_tree $env(TIMING_CORNERS)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
estimate_parasitics -placement
estimate_rule_nets
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $env(SCAN_FLOP_CELL)]
set lockup_master [$db findMaster $env(LOCKUP_CELL)]
set chains $env(SCAN_CHAINS)

# clock leaves
# Flops are grouped by the net at their clock pin. A clock net's arrival is
# the late arrival at its driver's output, which is the slow corner, and each
# leaf keeps the nets of its tree from the leaf up to the port.
set flops [scan_flops]
set count [llength $flops]
set leaves {}
foreach flop $flops {
  dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
}
set arrivals {}
set ancestors {}
dict for {leaf members} $leaves {
  set net $leaf
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set arrivals $net 0.0
    } elseif {![dict exists $arrivals $net]} {
      dict set arrivals $net [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    }
    dict set path $net [dict get $arrivals $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  dict set ancestors $leaf $path
}
puts "[dict size $leaves] clock leaves"

# link skew
# Hold on a link between two leaves sees their skew and the 5% that the
# func SDC derates each clock path by, on the parts of the two paths below
# the last clock net they share. A link inside a leaf meets hold on the
# clock-to-QN delay alone, while links with more than about 10 ps of skew so
# counted mostly need hold cells.
proc link_skew {launch capture} {
  if {$launch eq $capture} {
    return 0.0
  }
  set common 0.0
  set capture_path [dict get $::ancestors $capture]
  dict for {net arrival} [dict get $::ancestors $launch] {
    if {[dict exists $capture_path $net]} {
      set common $arrival
      break
    }
  }
  set launch_arrival [dict get $::arrivals $launch]
  set capture_arrival [dict get $::arrivals $capture]
  return [expr {$capture_arrival - $launch_arrival + 0.05 * ($capture_arrival + $launch_arrival - 2 * $common)}]
}

proc flop_leaf {flop} {
  return [[[lindex $flop 0] findITerm CLK] getNet]
}

proc flop_arrival {flop} {
  return [dict get $::arrivals [flop_leaf $flop]]
}

set domain_arrivals {}
foreach flop $flops {
  dict lappend domain_arrivals [lindex $flop 3] [flop_arrival $flop]
}
set means {}
dict for {domain values} $domain_arrivals {
  dict set means $domain [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %d flops, mean leaf arrival %.1f ps" $domain [llength $values] [dict get $means $domain]]
}

# chain figures
# Length is the sum of the distances from flop to flop. A late step is a link
# with more link skew than SCAN_LEAF_STEP, which hold repair would have to
# make up.
proc chain_figures {orders} {
  set length 0
  set late 0
  set linked 0
  foreach order $orders {
    incr linked [llength $order]
    set previous ""
    foreach flop $order {
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
        if {[lindex $flop 3] eq [lindex $previous 3] &&
            [link_skew [flop_leaf $previous] [flop_leaf $flop]] > $::env(SCAN_LEAF_STEP)} {
          incr late
        }
      }
      set previous $flop
    }
  }
  return [format "%d flops, %.0f um, %d late steps" $linked [microns $length] $late]
}

# next scan inputs after a net, through buffers
proc next_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([$inst getMaster] eq $::scan_master && $pin eq "SI") || ([$inst getMaster] eq $::lockup_master && $pin eq "D")} {
      lappend links $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
      lappend links {*}[next_links [[$inst findITerm Y] getNet]]
    }
  }
  return $links
}

# chains as stitched
set by_inst {}
foreach flop $flops {
  dict set by_inst [lindex $flop 0] $flop
}
set old_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength $order] <= $count} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      break
    }
    set inst [[lindex $links 0] getInst]
    if {[$inst getMaster] eq $lockup_master} {
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend order [dict get $by_inst $inst]
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend old_orders $order
}
set old_figures [chain_figures $old_orders]
puts "chains as stitched: $old_figures"

# chain ends
# A scan_in port with one buffer on it keeps the buffer, and the chain starts
# on the buffer's output. The scan_out buffers stay where they are.
set starts {}
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    lappend starts [list $net {*}[center $buffer]]
  } else {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend starts [list $net [$box xMin] [$box yMin]]
  }
  lappend ends [list [$block findInst scan_out_buffer_$chain] {*}[center [$block findInst scan_out_buffer_$chain]]]
}

# old links
# SI pins and scan_out buffers leave their nets, and the lockup latches go.
# Buffers left without a load carried the chain only and go too, back to the
# chain's start net.
set emptied {}
set removed_latches 0
foreach flop $flops {
  set iterm [[lindex $flop 0] findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend emptied [$iterm getNet]
    $iterm disconnect
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set iterm [[lindex $ends $chain 0] findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    lappend emptied [$iterm getNet]
    $iterm disconnect
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lockup_master} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      set emptied [lsearch -all -inline -not -exact $emptied $net]
      odb::dbNet_destroy $net
    }
    incr removed_latches
  }
}
set kept_nets [lmap start $starts {lindex $start 0}]
set removed_buffers 0
set gone {}
while {[llength $emptied]} {
  set emptied [lassign $emptied net]
  if {[dict exists $gone $net] || $net in $kept_nets || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  dict set gone $net 1
  lappend emptied $input
  incr removed_buffers
}
puts "removed $removed_latches lockup latches and $removed_buffers buffers that carried only the chains"

# chain regions
# The scan ports sit together on the south edge, so each chain takes a wedge
# of the die seen from their centre, with the same number of flops within
# one, from the west for chain 0. Whole leaves go in angle order and only the
# leaf at a cut is split. The flops of a clock other than SCAN_PORT_CLOCK stay
# together on the one chain where the wedges put most of them.
set port_x 0
set port_y 0
foreach end [concat $starts $ends] {
  set port_x [expr {$port_x + [lindex $end 1]}]
  set port_y [expr {$port_y + [lindex $end 2]}]
}
set port_x [expr {$port_x / (2.0 * $chains)}]
set port_y [expr {$port_y / (2.0 * $chains)}]
proc angle {x y} {
  return [expr {atan2($y - $::port_y, $x - $::port_x)}]
}
set keyed {}
dict for {net members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set sorted [lmap pair [lsort -real -decreasing -index 0 [lmap flop $members {
    list [angle [lindex $flop 1] [lindex $flop 2]] $flop}]] {lindex $pair 1}]
  lappend keyed [list [angle [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $net $sorted]
}
set keyed [lsort -real -decreasing -index 0 $keyed]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
}
proc chain_at {position} {
  set chain 0
  foreach size $::sizes {
    if {$position < $size} {
      return $chain
    }
    set position [expr {$position - $size}]
    incr chain
  }
  return [expr {$chain - 1}]
}
set positions {}
set position 0
foreach item $keyed {
  foreach flop [lindex $item 2] {
    dict lappend positions [lindex $flop 3] $position
    incr position
  }
}
set capacity $sizes
set home {}
foreach domain [dict keys $positions] {
  if {$domain eq $env(SCAN_PORT_CLOCK)} {
    continue
  }
  set list [lsort -integer [dict get $positions $domain]]
  set chain [chain_at [lindex $list [expr {[llength $list] / 2}]]]
  dict set home $domain $chain
  lset capacity $chain [expr {[lindex $capacity $chain] - [llength $list]}]
  if {[lindex $capacity $chain] < 0} {
    error "$domain has more flops than chain $chain holds"
  }
}

# groups
# A group is a leaf, or the part of it on one chain: its centre in um,
# arrival, flops and leaf. Each chain gets runs of groups, one a clock.
proc group {members} {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  return [list [microns [expr {$sum_x / [llength $members]}]] [microns [expr {$sum_y / [llength $members]}]] \
    [flop_arrival [lindex $members 0]] $members [flop_leaf [lindex $members 0]]]
}
set runs [lrepeat $chains {}]
set chain 0
set filled 0
foreach item $keyed {
  lassign $item key net members
  set domain [lindex $members 0 3]
  if {$domain ne $env(SCAN_PORT_CLOCK)} {
    set target [dict get $home $domain]
    set run [lindex $runs $target]
    dict lappend run $domain [group $members]
    lset runs $target $run
    continue
  }
  while {[llength $members]} {
    while {$filled >= [lindex $capacity $chain]} {
      incr chain
      set filled 0
    }
    set take [expr {min([llength $members], [lindex $capacity $chain] - $filled)}]
    set run [lindex $runs $chain]
    dict lappend run $domain [group [lrange $members 0 $take-1]]
    lset runs $chain $run
    set members [lrange $members $take end]
    incr filled $take
  }
}

# group order
# A path from the start point through every group to the end point, by
# nearest step and then 2-opt and moves of one to three groups. A step with
# more link skew than SCAN_LEAF_STEP costs as much as a 500 um detour and
# 10 um more per ps, so the order takes a longer path before it takes a hold
# cell. The start and end points stand for the ports and have arrivals only.
proc step_cost {from to} {
  lassign $from x0 y0 a0 members0 leaf0
  lassign $to x1 y1 a1 members1 leaf1
  set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$leaf0 ne "" && $leaf1 ne ""} {
    set skew [link_skew $leaf0 $leaf1]
  } else {
    set skew [expr {$a1 - $a0}]
  }
  set rise [expr {$skew - $::env(SCAN_LEAF_STEP)}]
  if {$rise > 0} {
    set cost [expr {$cost + 500 + 10 * $rise}]
  }
  return $cost
}

proc path_sums {sequence matrix} {
  set forward {0.0}
  set backward {0.0}
  set total_forward 0.0
  set total_backward 0.0
  for {set t 0} {$t < [llength $sequence] - 1} {incr t} {
    set a [lindex $sequence $t]
    set b [lindex $sequence $t+1]
    set total_forward [expr {$total_forward + [lindex $matrix $a $b]}]
    set total_backward [expr {$total_backward + [lindex $matrix $b $a]}]
    lappend forward $total_forward
    lappend backward $total_backward
  }
  return [list $forward $backward]
}

proc order_groups {groups start end} {
  set nodes [list $start {*}$groups $end]
  set last [expr {[llength $nodes] - 1}]
  set matrix {}
  for {set i 0} {$i <= $last} {incr i} {
    set row {}
    for {set j 0} {$j <= $last} {incr j} {
      if {$i == $j || $j == 0 || $i == $last} {
        lappend row 1e9
      } elseif {$j == $last && $end eq ""} {
        lappend row 0.0
      } else {
        lappend row [step_cost [lindex $nodes $i] [lindex $nodes $j]]
      }
    }
    lappend matrix $row
  }

  # nearest step
  set sequence {0}
  set left {}
  for {set j 1} {$j < $last} {incr j} {
    lappend left $j
  }
  set current 0
  while {[llength $left]} {
    set best [lindex $left 0]
    foreach j $left {
      if {[lindex $matrix $current $j] < [lindex $matrix $current $best]} {
        set best $j
      }
    }
    lappend sequence $best
    set left [lsearch -all -inline -not -exact $left $best]
    set current $best
  }
  lappend sequence $last

  set size [llength $sequence]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0

    # 2-opt
    lassign [path_sums $sequence $matrix] forward backward
    for {set i 1} {$i < $size - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $size - 1} {incr j} {
        set before [lindex $sequence $i-1]
        set first [lindex $sequence $i]
        set second [lindex $sequence $j]
        set after [lindex $sequence $j+1]
        set old [expr {[lindex $matrix $before $first] + [lindex $matrix $second $after]
          + [lindex $forward $j] - [lindex $forward $i]}]
        set new [expr {[lindex $matrix $before $second] + [lindex $matrix $first $after]
          + [lindex $backward $j] - [lindex $backward $i]}]
        if {$new < $old - 1e-6} {
          set sequence [concat [lrange $sequence 0 $i-1] [lreverse [lrange $sequence $i $j]] [lrange $sequence $j+1 end]]
          lassign [path_sums $sequence $matrix] forward backward
          set improved 1
        }
      }
    }

    # segment moves
    foreach length {1 2 3} {
      for {set i 1} {$i + $length < $size} {incr i} {
        set tail [expr {$i + $length - 1}]
        set before [lindex $sequence $i-1]
        set first [lindex $sequence $i]
        set second [lindex $sequence $tail]
        set after [lindex $sequence $tail+1]
        set removal [expr {[lindex $matrix $before $first] + [lindex $matrix $second $after]
          - [lindex $matrix $before $after] + [lindex $forward $tail] - [lindex $forward $i]}]
        set reversed [expr {[lindex $backward $tail] - [lindex $backward $i]}]
        set best_gain 1e-6
        set best ""
        for {set p 0} {$p < $size - 1} {incr p} {
          if {$p >= $i - 1 && $p <= $tail} {
            continue
          }
          set left_node [lindex $sequence $p]
          set right_node [lindex $sequence $p+1]
          set base [lindex $matrix $left_node $right_node]
          set gain [expr {$removal - [lindex $matrix $left_node $first] - [lindex $matrix $second $right_node]
            + $base - [lindex $forward $tail] + [lindex $forward $i]}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $p 0]
          }
          set gain [expr {$removal - [lindex $matrix $left_node $second] - [lindex $matrix $first $right_node]
            + $base - $reversed}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $p 1]
          }
        }
        if {$best ne ""} {
          lassign $best p flip
          set segment [lrange $sequence $i $tail]
          if {$flip} {
            set segment [lreverse $segment]
          }
          set right_node [lindex $sequence $p+1]
          set rest [concat [lrange $sequence 0 $i-1] [lrange $sequence $tail+1 end]]
          set at [lsearch -exact $rest $right_node]
          set sequence [linsert $rest $at {*}$segment]
          lassign [path_sums $sequence $matrix] forward backward
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap node [lrange $sequence 1 end-1] {lindex $nodes $node}]
}

# flop order in a group
# Nearest flop first from the entry point, keeping for last the flop nearest
# the next group, which on a chain's last group is never a synchronizer's
# first stage.
proc order_flops {members entry exit last_group} {
  set exit_flop ""
  foreach flop $members {
    if {$last_group && [lindex $flop 4]} {
      continue
    }
    set distance [expr {abs([lindex $flop 1] - [lindex $exit 0]) + abs([lindex $flop 2] - [lindex $exit 1])}]
    if {$exit_flop eq "" || $distance < $exit_distance} {
      set exit_flop $flop
      set exit_distance $distance
    }
  }
  if {$exit_flop eq ""} {
    set exit_flop [lindex $members end]
  }
  set left [lsearch -all -inline -not -exact $members $exit_flop]
  set order {}
  lassign $entry x y
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    lassign [lrange $flop 1 2] x y
  }
  lappend order $exit_flop
  return $order
}

# chain order
# Runs of other clocks come first and SCAN_PORT_CLOCK last, as at placement.
# The ports are timed from the mean leaf arrival, so a chain enters on a leaf
# at least SCAN_LEAF_STEP earlier than the mean and leaves from one no
# earlier than a step before it. After a lockup latch any leaf may follow.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set run [lindex $runs $chain]
  set domains [lsort -command {apply {{a b} {
    expr {($a eq $::env(SCAN_PORT_CLOCK)) - ($b eq $::env(SCAN_PORT_CLOCK))}}}} [dict keys $run]]
  lassign [lindex $starts $chain] net start_x start_y
  lassign [lindex $ends $chain] buffer end_x end_y
  set start [list [microns $start_x] [microns $start_y] [expr {[dict get $means [lindex $domains 0]] - 2 * $env(SCAN_LEAF_STEP)}]]
  set groups {}
  foreach domain $domains {
    set end ""
    if {$domain eq [lindex $domains end]} {
      set end [list [microns $end_x] [microns $end_y] [dict get $means $domain]]
    }
    set ordered [order_groups [dict get $run $domain] $start $end]
    lappend groups {*}$ordered
    set start [list {*}[lrange [lindex $ordered end] 0 1] 1e9]
  }
  set order {}
  set entry [list $start_x $start_y]
  set count_groups [llength $groups]
  for {set g 0} {$g < $count_groups} {incr g} {
    if {$g < $count_groups - 1} {
      set exit [lmap value [lrange [lindex $groups $g+1] 0 1] {database_units $value}]
    } else {
      set exit [list $end_x $end_y]
    }
    set part [order_flops [lindex $groups $g 3] $entry $exit [expr {$g == $count_groups - 1}]]
    lappend order {*}$part
    set entry [lrange [lindex $part end] 1 2]
  }
  lappend orders [keep_first_stage_inside $order $chain]
}
set new_figures [chain_figures $orders]
puts "chains in leaf order: $new_figures"

# stitching
set before_stitch {}
foreach inst [$block getInsts] {
  dict set before_stitch $inst 1
}
set lines {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  lassign [stitch_chain $chain $order [lindex $starts $chain 0]] previous chain_lockups
  [[lindex $ends $chain 0] findITerm A] connect $previous
  incr lockups $chain_lockups
  lappend lines [chain_summary $chain $order $chain_lockups]
}

# legalization
# Only the new lockup latches move. Every other placed cell is locked for the
# run and released after it.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before_stitch $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

write_chain_record $orders
puts [join $lines \n]
set channel [open $out/reports/5_0_scan.rpt w]
puts $channel [join $lines \n]
puts $channel "lockup latches     $lockups"
puts $channel "as stitched        $old_figures"
puts $channel "in leaf order      $new_figures"
close $channel

write_db $out/5_0_scan.odb
