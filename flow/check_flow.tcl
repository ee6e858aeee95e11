source flow/common.tcl

read_libraries SS
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# constraints
# Every object query of the SDC must match something. The queries are wrapped
# for the read, so an empty match is recorded with its arguments.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "QUERY [join $args] matches nothing"
    }
    return $found
  }]
}
foreach sdc $env(CHECK_SDC) {
  read_sdc $sdc
}
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}

# timing setup
# In shift, OpenSTA passes no edge through a clock gate whose SE is held at 1,
# so the gated registers read as unclocked there; shift is checked for names.
if {$env(CHECK_SETUP)} {
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[string match Warning:* $line]} {
    lappend failures "check_setup: [string range $line 9 end]"
  }
}
set unconstrained [lsearch -all -inline -regexp [split $report \n] {^\s+\S}]
if {[llength $unconstrained]} {
  puts "first of [llength $unconstrained] listed by check_setup:"
  puts [join [lrange $unconstrained 0 19] \n]
}
}

# macros
set core [core_box]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other bounds} $boxes {
    lassign $bounds left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failures "[expr {$open_supplies - 20}] more supply pins are open"
}

if {[llength $failures]} {
  puts "flow check failed:"
  puts [join $failures \n]
  exit 1
}
set endpoints [expr {$env(CHECK_SETUP) ? "every endpoint constrained" : "endpoints not checked in this mode"}]
puts "flow check passed: every SDC name matched, $endpoints, macros legal, supplies connected"
