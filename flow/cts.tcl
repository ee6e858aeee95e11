source flow/common.tcl
source flow/clock_estimate.tcl

load_checkpoint 4_place $env(TIMING_CORNERS)
read_sdc $env(FUNC_SDC)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# sram clock pins
# The tree builder would give the macros a tree of their own, clocked ahead of
# the registers. Their clock pins leave the net here and are driven after the
# tree by leaf buffers that hang on the register tree.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend srams $inst
  $pin disconnect
}
puts "[llength $srams] sram clock pins taken off the tree"

# clock gates
# An ICGx1 took about 160 ps to drive the first buffer of its gated tree, so
# every clock gate is sized up before the tree is built. Each gate is also
# moved to the centre of its registers, where the tree builder would put it,
# so that it joins the tap nearest its registers.
set gate_master [$db findMaster $env(CLOCK_GATE_CELL)]
set gated_nets {}
set hclk_gated {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend gated_nets $net
  if {[[$inst findITerm CLK] getNet] eq [[$block findBTerm hclk] getNet]} {
    lappend hclk_gated [$net getName]
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  if {!$sinks} {
    continue
  }
  lassign [pin_center [$inst findITerm GCLK]] x y
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set moved [expr {$moved + abs($centre_x - $x) + abs($centre_y - $y)}]
  $inst setLocation [expr {$centre_x - [$gate_master getWidth] / 2}] [expr {$centre_y - [$gate_master getHeight] / 2}]
}
puts [format "%d clock gates sized to %s, moved %.1f um on average" [llength $gated_nets] [$gate_master getName] \
  [expr {[microns $moved] / max([llength $gated_nets], 1)}]]

# band
# The logic band lies between the north and the south macro rows. The tree
# root stands at its centre and the taps of the top level on a 4 by 4 grid
# over it, each tap also serving the macro row beside its cell.
set core [core_box]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < 2 * $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_center [expr {([$core xMin] + [$core xMax]) / 2}]

# wide rule
# The deck bars widths at even multiples of the minimum (M4.W.3 to M7.W.3) and
# the width table of M6 and M7 allows 0.032, 0.16, 0.288 um and up, so the
# trunk and the top level take 0.16 um, five minimum widths, with the 0.072 um
# that the spacing table asks beside a wire that wide. The rule covers those
# layers only, and the pin access on the layers below keeps the default.
set tech [$db getTech]
set wide_rule [odb::dbTechNonDefaultRule_create $block trunk_wide]
lassign [split $env(TRUNK_LAYERS) -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set rule [odb::dbTechLayerRule_create $wide_rule $layer]
  $rule setWidth [database_units $env(TRUNK_WIDTH)]
  $rule setSpacing [database_units $env(TRUNK_SPACING)]
}

# trunk
# Buffers stand at even steps along the path from the pin at the southwest
# corner north through the channel west of mesh_0 to the middle of the band,
# then east to the band's centre, where the last one is the tree root. On the
# wide M6 and M7 wire the buffer delay dominates, so the trunk has only a
# buffer at the pin and the root, and the first drives the whole run.
set port_net [[$block findBTerm clk_core] getNet]
set sinks [$port_net getITerms]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_bottom [expr {[$core yMin] + [database_units 1.0]}]
set rise [expr {$band_middle - $trunk_bottom}]
set run [expr {$band_center - $pin_x}]
set length [expr {$rise + $run}]
set steps [expr {int(ceil(double($length) / [database_units $env(TRUNK_SEGMENT)]))}]
set trunk_master [$db findMaster $env(TRUNK_BUFFER)]
foreach iterm $sinks {
  $iterm disconnect
}
set input $port_net
set wide_nets [list $port_net]
for {set step 0} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  if {$along <= $rise} {
    set location [list $pin_x [expr {$trunk_bottom + $along}]]
  } else {
    set location [list [expr {$pin_x + $along - $rise}] $band_middle]
  }
  set name [expr {$step == $steps ? "clk_core_root" : "clk_core_trunk_$step"}]
  set output [clock_net $name]
  add_buffer $trunk_master ${name}_buffer $input $output $location
  lappend wide_nets $output
  set input $output
}
set root_net $input
puts [format "trunk: %d buffers over %.1f um, root at (%.1f, %.1f) um" [expr {$steps + 1}] \
  [microns $length] [microns $band_center] [microns $band_middle]]

# top level
# From the root, four branch buffers at the centres of the band's quarters
# each drive four taps at the centres of their own quarters, so every tap
# sees two equal buffers and the same length of wide wire from the root. A
# tap has two buffers side by side, one for the sinks west of it and one for
# those east, because a single buffer drove up to 94 fF with a 74 ps edge.
set top_master [$db findMaster $env(TOP_LEVEL_BUFFER)]
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_y [expr {($band_top - $band_bottom) / 4}]
set taps {}
set branch 0
foreach step_y {-1 1} {
  foreach step_x {-1 1} {
    set branch_x [expr {$band_center + $step_x * $quarter_x}]
    set branch_y [expr {$band_middle + $step_y * $quarter_y}]
    set branch_net [clock_net clk_core_branch_$branch]
    add_buffer $top_master clk_core_branch_${branch}_buffer $root_net $branch_net [list $branch_x $branch_y]
    lappend wide_nets $branch_net
    foreach tap_y {-1 1} {
      foreach tap_x {-1 1} {
        set x [expr {$branch_x + $tap_x * $quarter_x / 2}]
        set y [expr {$branch_y + $tap_y * $quarter_y / 2}]
        set column [expr {int(($x - [$core xMin]) / $quarter_x)}]
        set row [expr {int(($y - $band_bottom) / $quarter_y)}]
        set halves {}
        foreach side {west east} {
          set tap_net [clock_net clk_core_tap_${column}_${row}_$side]
          add_buffer $top_master [$tap_net getName]_buffer $branch_net $tap_net [list $x $y]
          lappend halves $tap_net
        }
        lappend taps [list $x $y {*}$halves]
      }
    }
    incr branch
  }
}
foreach net $wide_nets {
  $net setNonDefaultRule $wide_rule
}
$port_net setSigType CLOCK

# sinks onto the taps
# Every clock gate of the port net hangs on its nearest tap. The ungated
# registers of a tap are split by x into groups of at most CLOCK_FREE_GROUP,
# and each group gets a buffer on the tap, so that gated and ungated
# registers see the same number of stages below the root. These buffers, and
# the gates once the tree is built, stand on the line from the tap to the
# centre of their registers, at most CLOCK_GATE_REACH from the tap.
proc toward_tap {x y tap_x tap_y} {
  set reach [database_units $::env(CLOCK_GATE_REACH)]
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  if {$distance <= $reach} {
    return [list $x $y]
  }
  set share [expr {double($reach) / $distance}]
  return [list [expr {round($tap_x + ($x - $tap_x) * $share)}] [expr {round($tap_y + ($y - $tap_y) * $share)}]]
}

set tap_registers {}
foreach iterm $sinks {
  lassign [pin_center $iterm] x y
  set best ""
  foreach tap $taps {
    lassign $tap tap_x tap_y west east
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [expr {$x < $tap_x ? $west : $east}]
      set best_distance $distance
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $best
  } else {
    dict lappend tap_registers [$best getName] [list $iterm $x $y]
  }
}
set tap_nets [join [lmap tap $taps {lrange $tap 2 3}]]
foreach tap $taps {
  lassign $tap tap_x tap_y west east
  dict set tap_points [$west getName] [list $tap_x $tap_y]
  dict set tap_points [$east getName] [list $tap_x $tap_y]
}
set free_master [$db findMaster $env(CLOCK_FREE_BUFFER)]
set free_nets {}
foreach tap_net $tap_nets {
  set tap_name [$tap_net getName]
  set registers [expr {[dict exists $tap_registers $tap_name] ? [lsort -integer -index 1 [dict get $tap_registers $tap_name]] : {}}]
  set groups [expr {int(ceil([llength $registers] / double($env(CLOCK_FREE_GROUP))))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $registers] / $groups}]
    set last [expr {($group + 1) * [llength $registers] / $groups - 1}]
    set members [lrange $registers $first $last]
    set free_net [clock_net [string map {tap free} $tap_name]_$group]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm connect $free_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [toward_tap [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
      {*}[dict get $tap_points $tap_name]]
    add_buffer $free_master [$free_net getName]_buffer $tap_net $free_net $location
    lappend free_nets $free_net
  }
}
set loads [lmap net $tap_nets {expr {[llength [$net getITerms]] - 1}}]
puts [format "top level: %d branch buffers, %d taps at a pitch of %.1f x %.1f um, %d to %d loads a tap" \
  $branch [llength $taps] [microns [expr {$quarter_x / 2}]] [microns [expr {$quarter_y / 2}]] \
  [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
puts "[llength $free_nets] buffers for [llength [join [dict values $tap_registers]]] ungated registers"
detailed_placement
foreach net [concat [lrange $wide_nets 1 end] $tap_nets] {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}

# tree below the taps
# With a list of nets the builder leaves the trunk, the top level and the tap
# nets as they are, and builds the tree below each gate and each ungated
# buffer. A gated net gets a tree only when it is listed. hclk is listed with
# its gated net.
set tree_nets [concat $free_nets $gated_nets [[$block findBTerm hclk] getNet]]
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFERS) \
  -clk_nets [join [lmap net $tree_nets {$net getName}]] {*}$env(CTS_ARGS)
set_propagated_clock [all_clocks]

# gates toward the taps
# The builder puts every clock gate back at the centre of its registers, where
# the gates put up to 26 ps of wire and an 85 ps edge on the tap net. Each gate
# moves toward its tap together with the root buffer that the builder put
# beside it, which then drives the run to the registers.
set pulled 0
foreach tap_net $tap_nets {
  lassign [dict get $tap_points [$tap_net getName]] tap_x tap_y
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set group [list $inst]
    set loads [lmap load [[[$inst getFirstOutput] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend group [[lindex $loads 0] getInst]
    }
    lassign [pin_center $iterm] x y
    lassign [toward_tap $x $y $tap_x $tap_y] new_x new_y
    if {$new_x == $x && $new_y == $y} {
      continue
    }
    foreach member $group {
      lassign [$member getLocation] member_x member_y
      $member setLocation [expr {$member_x + $new_x - $x}] [expr {$member_y + $new_y - $y}]
    }
    incr pulled
  }
}
puts "$pulled gates and ungated buffers moved toward their taps"

proc late_arrival {pin} {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_arrival {net} {
  return [late_arrival [sta_pin [$net getFirstOutput]]]
}

# top level arrivals
estimate_parasitics -placement
estimate_rule_nets
set tap_arrivals [lmap net $tap_nets {output_arrival $net}]
puts [format "root output %.1f ps, tap outputs %.1f to %.1f ps" [output_arrival $root_net] \
  [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend pins {*}[sink_pins [[$inst getFirstOutput] getNet]]
    }
  }
  return $pins
}

proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $arrivals
}

proc pad_loads {net loads name} {
  global env
  set output [clock_net $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set master [[ord::get_db] findMaster $env(CLOCK_PAD_BUFFER)]
  add_buffer $master ${name}_buffer $net $output [pin_center [$net getFirstOutput]]
}

proc balance_branches {branches} {
  global env pads
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    estimate_rule_nets
    set arrivals [sink_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set padded 0
    foreach net $branches {
      set values [lmap iterm [sink_pins $net] {expr {[dict exists $arrivals $iterm] ? [dict get $arrivals $iterm] : [continue]}}]
      if {![llength $values]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$values]
      if {$earliest < $latest - $env(CLOCK_SKEW_GOAL) && [tcl::mathfunc::max {*}$values] + $env(CLOCK_PAD_DELAY) < $latest} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        pad_loads $net $loads clk_pad_$pads
        incr pads
        incr padded
      }
    }
    puts [format "balance pass %d: latest %.1f ps, %d of %d branches padded" $pass $latest $padded [llength $branches]]
    if {!$padded} {
      break
    }
  }
}

# branch balance
# The builder balances no branch against another when it is given its nets.
# A branch below a clock gate or an ungated buffer whose sinks all arrive
# more than CLOCK_SKEW_GOAL before the latest sink gets a pad buffer after
# its gate or buffer, as long as its own latest sink stays below the latest.
set pads 0
balance_branches [concat $free_nets [lmap net $gated_nets {expr {[$net getName] in $hclk_gated ? [continue] : $net}}]]

# sram leaf buffers
# Each leaf buffer stands in its macro's channel beside the clock pin and
# hangs on an ungated net of the register tree below a tap, one leaf to a
# net. The net is the one whose predicted arrival at the macro comes closest
# to the tenth percentile of the register arrivals, since macros clocked early
# have shorter input hold paths. The prediction adds the leaf's own load on
# its driver (drive resistance times pin and wire), and 40 ps plus 0.35 ps/um
# for the leaf and its run, as a BUFx12f with a 25 fF pin showed at SS.
# Drivers over 100 um away are left out, because a longer run on a tree net
# slows the registers on that net too.
estimate_parasitics -placement
estimate_rule_nets
set arrivals [lsort -real [register_arrivals clk_core]]
set sram_target [lindex $arrivals [expr {[llength $arrivals] / 10}]]
set leaf_master [$db findMaster $env(SRAM_LEAF_BUFFER)]
set leaf_cap [get_property [lindex [get_lib_pins */[$leaf_master getName]/A] 0] capacitance]
set wire_cap [lindex [dict get [platform_layer_rc] $env(CLOCK_WIRE_LAYER)] 1]
set candidates {}
set nets $tap_nets
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    set drive [get_property [get_lib_pins [get_full_name [get_lib_cells -of_objects [get_cells -of_objects [sta_pin $driver]]]]/Y] drive_resistance]
    lappend candidates [list $net {*}[pin_center $driver] [late_arrival [sta_pin $driver]] $drive]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  set nets $next
}
set channel [database_units $env(MACRO_CHANNEL)]
set used {}
set leaf_nets {}
set index 0
foreach inst $srams {
  lassign [pin_center [$inst findITerm clk]] pin_x pin_y
  set location [list [expr {[[$inst getBBox] xMin] - $channel / 2}] $pin_y]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net x y arrival drive
    set distance [microns [expr {abs($x - [lindex $location 0]) + abs($y - $pin_y)}]]
    if {$arrival eq "" || $distance > 100 || [dict exists $used $net]} {
      continue
    }
    set predicted [expr {$arrival + $drive * ($leaf_cap + $wire_cap * $distance) + 40 + 0.35 * $distance}]
    set error [expr {abs($predicted - $sram_target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
      set best_predicted $predicted
    }
  }
  dict set used $best 1
  set output [clock_net clk_sram_leaf_$index]
  add_buffer $leaf_master clk_sram_leaf_${index}_buffer $best $output $location
  [$inst findITerm clk] connect $output
  puts [format "%s: leaf buffer on %s, %.1f um from its driver, %.1f ps predicted" [$inst getName] \
    [$best getName] $best_distance $best_predicted]
  lappend leaf_nets $output
  incr index
}
puts [format "sram target %.1f ps, register arrivals %.1f to %.1f ps" $sram_target [lindex $arrivals 0] [lindex $arrivals end]]

# A macro whose leaf still arrives early is padded like a branch.
balance_branches $leaf_nets

# port registers
# Port budgets count from the mean register arrival, and sign-off holds the
# registers on port paths to within 5% of the period of that mean. A port
# register further than CLOCK_PORT_WINDOW from the mean is moved: an early one
# gets a pad buffer of its own on its leaf net, and a late one moves up to the
# net that drives its leaf buffer, one stage earlier.
set port_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core hclk scan_en rst_core_n hresetn}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [[sta::sta_to_db_pin $pin] getInst] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [[sta::sta_to_db_pin $pin] getInst] 1
  }
}
set port_clock_pins {}
foreach inst [dict keys $port_registers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} {
      lappend port_clock_pins $iterm
    }
  }
}

proc port_spread {arrivals pins} {
  set values {}
  foreach iterm [dict keys $arrivals] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend values [dict get $arrivals $iterm]
    }
  }
  set centre [mean $values]
  set port_values [lmap iterm $pins {expr {[dict exists $arrivals $iterm] ? [dict get $arrivals $iterm] : [continue]}}]
  set outside 0
  foreach value $port_values {
    if {abs($value - $centre) > 55.6} {
      incr outside
    }
  }
  return [list $centre [tcl::mathfunc::min {*}$port_values] [mean $port_values] [tcl::mathfunc::max {*}$port_values] \
    [llength $port_values] $outside]
}

for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  estimate_rule_nets
  set arrivals [sink_arrivals]
  lassign [port_spread $arrivals $port_clock_pins] centre
  set early {}
  set moved 0
  foreach iterm $port_clock_pins {
    if {![dict exists $arrivals $iterm]} {
      continue
    }
    set offset [expr {[dict get $arrivals $iterm] - $centre}]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {$offset < -$env(CLOCK_PORT_WINDOW)} {
      dict lappend early [$net getName] $iterm
    } elseif {$offset > $env(CLOCK_PORT_WINDOW) && [string match BUF* [[$driver getMaster] getName]]} {
      $iterm disconnect
      $iterm connect [[$driver findITerm A] getNet]
      incr moved
    }
  }
  foreach name [dict keys $early] {
    pad_loads [$block findNet $name] [dict get $early $name] clk_pad_$pads
    incr pads
  }
  puts [format "port registers pass %d: mean %.1f ps, %d padded, %d moved up" $pass $centre \
    [llength [join [dict values $early]]] $moved]
  if {![dict size $early] && !$moved} {
    break
  }
}
estimate_parasitics -placement
estimate_rule_nets
set arrivals [sink_arrivals]
lassign [port_spread $arrivals $port_clock_pins] centre port_min port_mean port_max port_count port_outside
set register_values [lmap iterm [dict keys $arrivals] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [dict get $arrivals $iterm]}}]
puts [format "registers %.1f to %.1f ps, mean %.1f ps; %d port registers %.1f to %.1f ps, mean %.1f ps, %d over 55.6 ps from the mean" \
  [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values] $centre \
  $port_count $port_min $port_max $port_mean $port_outside]
puts "$pads pad buffers"

# hclk balance
# In shift mode the tester drives hclk and clk_core from one source, so the
# hclk tree is delayed to the mean register arrival of clk_core by a chain of
# buffers at its pin, ahead of its tree. The first buffer gives the delay of a
# stage and the length of the chain follows from it.
estimate_parasitics -placement
estimate_rule_nets
set core_mean [mean [register_arrivals clk_core]]
set bus_mean [mean [register_arrivals hclk]]
set hclk_bterm [$block findBTerm hclk]
set hclk_box [lindex [[lindex [$hclk_bterm getBPins] 0] getBoxes] 0]
set chain_location [list [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2}] [expr {[$core yMin] + [database_units 1.0]}]]
set chain_master [$db findMaster $env(HCLK_CHAIN_BUFFER)]
set chain_loads {}
foreach iterm [[$hclk_bterm getNet] getITerms] {
  lappend chain_loads $iterm
}
set chain_end [$hclk_bterm getNet]
proc extend_chain {} {
  global block chain_master chain_location chain_loads chain_end chain_length
  set output [clock_net hclk_chain_$chain_length]
  add_buffer $chain_master hclk_chain_${chain_length}_buffer $chain_end $output $chain_location
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $output
  }
  set chain_end $output
  incr chain_length
}
set chain_length 0
extend_chain
estimate_parasitics -placement
estimate_rule_nets
set stage [expr {[mean [register_arrivals hclk]] - $bus_mean}]
set wanted [expr {max(1, round(($core_mean - $bus_mean) / $stage))}]
while {$chain_length < $wanted} {
  extend_chain
}
puts [format "hclk chain: %d %s of %.1f ps for %.1f ps between the means" $chain_length \
  [$chain_master getName] $stage [expr {$core_mean - $bus_mean}]]
detailed_placement

# port budgets after the tree
# The SDC is read again with the tree built, so port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
estimate_parasitics -placement
estimate_rule_nets
set core_mean [mean [register_arrivals clk_core]]
set bus_mean [mean [register_arrivals hclk]]
puts [format "mean register arrival: clk_core %.1f ps, hclk %.1f ps, hclk to clk_core %.1f ps" \
  $core_mean $bus_mean [expr {$core_mean - $bus_mean}]]
report_clock_skew > $out/reports/5_cts_skew.rpt
report_clock_latency -clocks clk_core >> $out/reports/5_cts_skew.rpt
write_db $out/5_0_tree.odb
