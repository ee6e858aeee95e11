source flow/common.tcl

read_db $env(CHECK_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set core [core_box]
set die [$block getDieArea]
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $env(DIE_ASPECT)) > 0.01} {
  fail [format "die aspect %.3f, target %s" $aspect $env(DIE_ASPECT)]
}
foreach side {west south east north} margin [list \
    [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  if {abs([microns $margin] - $env(DIE_MARGIN)) > 0.5} {
    fail [format "die margin %.2f um on the %s side, target %s um" [microns $margin] $side $env(DIE_MARGIN)]
  }
}
lappend notes [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

# utilization
# Cells added by buffering and repair are left out, so the figure is the
# starting utilization that the core was sized for.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[regexp {^(split|rebuffer|max_cap|max_length|fanout|wire|input|output|load_slew)\d+$} [$inst getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $env(CORE_UTILIZATION)) > $env(CHECK_UTILIZATION_TOLERANCE)} {
  fail [format "starting utilization %.1f%%, target %s%% within %s" $utilization \
    $env(CORE_UTILIZATION) $env(CHECK_UTILIZATION_TOLERANCE)]
}
lappend notes [format "starting utilization %.1f%%" $utilization]

# macro rows
# North macros touch the core's top edge and stand R0 or MY, south macros its
# bottom edge in MX or R180, in the order of the settings from west to east.
# Each keeps a clear channel on its pin side, and no row runs inside its halo.
set pin_track [microns [[$tech findLayer $env(PIN_LAYER_HORIZONTAL)] getPitch]]
set tolerance [database_units 0.1]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[regexp {(luma_ring|chroma_ring|ovl_ring)_(\d+)} $name -> ring index]} {
    set key ${ring}_$index
  } elseif {[regexp {mesh_store.*macro(\d+)} $name -> index]} {
    set key mesh_$index
  } else {
    fail "macro $name has no name in the floorplan settings"
    continue
  }
  if {[microns [expr {[$core yMax] - [$box yMax]}]] <= $pin_track} {
    dict set rows NORTH [$box xMin] $key
    if {[$inst getOrient] ni {R0 MY}} {
      fail "$key in the north row stands [$inst getOrient]"
    }
  } elseif {[microns [expr {[$box yMin] - [$core yMin]}]] <= $pin_track} {
    dict set rows SOUTH [$box xMin] $key
    if {[$inst getOrient] ni {MX R180}} {
      fail "$key in the south row stands [$inst getOrient]"
    }
  } else {
    fail "$key is flush with neither the north nor the south core edge"
    continue
  }

  # pin side channel
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set channel [expr {[database_units $env(MACRO_CHANNEL)] - $tolerance}]
  if {$pins_west} {
    set keep [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set keep [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $keep left bottom right top
  if {$left < [$core xMin] || $right > [$core xMax]} {
    fail "$key has no room for its pin channel inside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && $left < [$other_box xMax] && [$other_box yMin] < $top && $bottom < [$other_box yMax]} {
      fail "[$other getName] stands in the pin channel of $key"
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMin] <= $left && [$blockage_box xMax] >= $right &&
        [$blockage_box yMin] <= $bottom && [$blockage_box yMax] >= $top} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "the pin channel of $key has no placement blockage"
  }

  # halo
  set halo [database_units $env(MACRO_ROW_HALO)]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] runs inside the halo of $key"
      break
    }
  }
}
foreach row {NORTH SOUTH} {
  set found {}
  if {[dict exists $rows $row]} {
    foreach x [lsort -integer [dict keys [dict get $rows $row]]] {
      lappend found [dict get $rows $row $x]
    }
  }
  set planned [lsearch -all -inline -not -exact $env(${row}_MACROS) PINS]
  if {$found ne $planned} {
    fail "$row row holds {$found}, planned {$planned}"
  }
}

# pin sides
# Each port belongs to the edge of its interface. West and east ports stay
# in the band between the macro rows, north and south ports face no macro.
set sides {
  left   {cam_* pose_* rst_core_n}
  top    {ovl_*}
  bottom {ahb_* hclk hresetn scan_* clk_core}
  right  {disp_*}
}
set macro_boxes [lmap inst $macros {$inst getBBox}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
                      bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$side ne $expected} {
    fail "port $name is on the $side edge, planned $expected"
    continue
  }
  foreach macro_box $macro_boxes {
    if {$side in {left right} && $y >= [$macro_box yMin] && $y <= [$macro_box yMax]} {
      fail "port $name faces a macro row"
      break
    }
    if {$side in {top bottom} && $x >= [$macro_box xMin] && $x <= [$macro_box xMax]} {
      fail "port $name faces a macro"
      break
    }
  }
  if {$name eq "clk_core" && [microns [expr {$x - [$core xMin]}]] > $env(MACRO_CHANNEL)} {
    fail "clk_core is not at the southwest corner"
  }
}

# scan chains
# Each chain is traced from scan_in through SI and QN, across lockup latches
# and repair buffers, to the buffer at scan_out. Scan enable and clocks are
# traced back through buffers (and clock gates) to their ports.
proc root_port {net} {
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
      set roots($net) [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  set roots($start) $roots($net)
  return $roots($net)
}

proc scan_next {net depth} {
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([$inst getMaster] eq $::scan_master && $pin eq "SI") ||
        ([$inst getMaster] eq $::lockup_master && $pin eq "D") ||
        ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
      lappend next $iterm
    }
  }
  if {![llength $next] && $depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" &&
          ![string match scan_out_buffer_* [$inst getName]]} {
        lappend next {*}[scan_next [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $next
}
set scan_master [$db findMaster $env(SCAN_FLOP_CELL)]
set lockup_master [$db findMaster $env(LOCKUP_CELL)]
set all_flops 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    incr all_flops
    if {[root_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName]/SE is not on scan_en"
    }
  }
}
set lengths {}
set visited 0
for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set domain ""
  set latched 0
  set last ""
  set ended 0
  while {1} {
    set next [scan_next $net 16]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length flops at net [$net getName]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[$inst getMaster] eq $lockup_master} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[$inst getMaster] ne $scan_master} {
      set out [[$inst findITerm Y] getNet]
      if {[lsearch -exact [lmap bterm [$out getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        fail "chain $chain ends on [$inst getName], not on scan_out\[$chain\]"
      }
      set ended 1
      break
    }
    set flop_domain [root_port [[$inst findITerm CLK] getNet]]
    if {$domain ne "" && $flop_domain ne $domain && !$latched} {
      fail "chain $chain passes from $domain to $flop_domain at [$inst getName] without a lockup latch"
    }
    set domain $flop_domain
    set latched 0
    set last $inst
    incr length
    if {$length > $all_flops} {
      fail "chain $chain loops"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended && [regexp {(^|[./])stage1(\\?\[\d+\\?\])?\$} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr visited $length
}
if {[llength $lengths] == $env(SCAN_CHAINS)} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread flops"
  }
}
if {$visited != $all_flops} {
  fail "chains hold $visited of $all_flops scan flops"
}
lappend notes "scan chains [join $lengths { }] of $all_flops flops"

# layers
# The stack ends at M7: no routing layer above it in the technology, in the
# settings or under any wire or supply shape.
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    fail "the technology still has routing layer [$layer getName]"
  }
}
foreach setting {ROUTING_LAYERS CLOCK_LAYERS} {
  set highest [lindex [split $env($setting) -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail "$setting reaches $highest"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "supply shape of [$net getName] on [$layer getName]"
      }
    }
  }
}

puts [join $notes \n]
if {[llength $failures]} {
  puts "floorplan check failed:"
  puts [join [lrange $failures 0 49] \n]
  if {[llength $failures] > 50} {
    puts "and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "floorplan check passed"
