source flow/common.tcl

read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set channel [open $env(LAYOUT_DATA) w]

proc record {args} {
  puts $::channel [join $args " "]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# outline
record die {*}[box_microns [$block getDieArea]]
record core {*}[box_microns [$block getCoreArea]]

# macros
# Ring macros sit in the wrappers (luma_ring_3.macro), the mesh macros in
# mesh_store (u_mesh_store.macro0.macro).
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {mesh_store.*macro(\d+)} $name -> index]} {
    set label mesh_$index
  } else {
    regsub {\.macro$} $name {} label
  }
  lappend macros [$inst getBBox]
  record macro $label [$inst getOrient] {*}[box_microns [$inst getBBox]]
}

# cell density
# Standard cell area over the free area of each bin, fill and taps left out.
set bin [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set area [lrepeat [expr {$columns * $rows}] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
  set row [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
  set index [expr {$row * $columns + $column}]
  lset area $index [expr {[lindex $area $index] + double([$master getWidth]) * [$master getHeight]}]
}
record bins [microns [$core xMin]] [microns [$core yMin]] [microns $bin] $columns $rows
for {set row 0} {$row < $rows} {incr row} {
  set values {}
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$core xMax])}]
    set y1 [expr {min($y0 + $bin, [$core yMax])}]
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
      set dx [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
      set dy [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
    set used [lindex $area [expr {$row * $columns + $column}]]
    lappend values [expr {$free > 0.25 * $bin * $bin ? min(1.0, $used / $free) : -1}]
  }
  record density {*}[lmap value $values {format %.2f $value}]
}

# power grid
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        record strap $net [[$box getTechLayer] getName] {*}[box_microns $box]
      }
    }
  }
}

# clock wires
# Nets on the trunk rule in full, and the upper layers of every other clock net.
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$path_shape cget -layer] getName] {*}[box_microns $shape]]
      }
    }
  }
  return $segments
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
  foreach segment [wire_segments $net] {
    if {$trunk} {
      record trunk [$net getName] {*}$segment
    } elseif {[lindex $segment 0] in {M6 M7}} {
      record clock [$net getName] {*}$segment
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      record pin [$bterm getName] [[$box getTechLayer] getName] {*}[box_microns $box]
    }
  }
}

# clock tree by depth
# A cell whose output drives a clock net is a stage of the tree, counted from
# the clock pin. Registers, latches and SRAM clock pins end it.
proc stage_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach root {clk_core hclk} {
  set bterm [$block findBTerm $root]
  set level [list [list [$bterm getNet] 0 {*}[box_microns [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]]]
  set sinks 0
  while {[llength $level]} {
    set next {}
    foreach item $level {
      lassign $item net depth x0 y0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set driven {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            set driven [$output getNet]
          }
        }
        if {$driven eq ""} {
          incr sinks
          continue
        }
        lassign [stage_center $inst] x y
        record stage $root [expr {$depth + 1}] [[$inst getMaster] getName] [$driven getName] [$net getName] $x $y $x0 $y0
        lappend next [list $driven [expr {$depth + 1}] $x $y]
      }
    }
    set level $next
  }
  record sinks $root $sinks
}

close $channel
