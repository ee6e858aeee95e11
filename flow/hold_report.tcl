source flow/common.tcl

read_libraries SS
read_db $env(CHECK_DB)
# The shift SDC times every path between the two clocks, so the launching
# clock of a crossing path is known.
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)
set block [ord::get_db_block]

# The repair names its cells hold*, and the ECO stages name the delay cells
# that they insert by script after themselves.
proc is_hold_cell {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match eco_hold_* $name] || [string match eco_shift_hold_* $name]}]
}

# clocks of the worst hold path into a pin: launching and capturing
proc hold_path_clocks {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return {}
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [get_property [get_property $path startpoint_clock] name] [get_property [get_property $path endpoint_clock] name]]
}

# source of a hold chain: the first driver that is not a hold cell
proc chain_source {inst} {
  while {[is_hold_cell $inst]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst $driver
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
    return [list port [[lindex [[$input getNet] getBTerms] 0] getName]]
  }
  return [list cell $inst]
}

# endpoints of a hold chain: the loads past the last hold cell
proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_cell $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# classes
# A hold cell is counted once, under the class of its chain: ports where the
# chain starts or ends at a port, SRAM inputs, chains where it ends on a scan
# input, crossings where the launching and capturing registers sit on
# different clocks, and functional paths otherwise.
set counts [dict create ports 0 sram_inputs 0 chains 0 crossings 0 functional 0]
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr cells
  lassign [chain_source $inst] source_kind source
  set loads [chain_loads $inst]
  set class functional
  if {$source_kind eq "port" || "port" in [lmap load $loads {lindex $load 0}]} {
    set class ports
  } else {
    foreach load $loads {
      set iterm [lindex $load 1]
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set class sram_inputs
        break
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set class chains
        break
      }
      set clocks [hold_path_clocks $iterm]
      if {[llength $clocks] == 2 && [lindex $clocks 0] ne [lindex $clocks 1]} {
        set class crossings
        break
      }
    }
  }
  dict incr counts $class
}

set lines [list "hold cells in [file tail $env(CHECK_DB)]: $cells"]
dict for {class count} $counts {
  lappend lines [format "  %-12s %6d" $class $count]
}
puts [join $lines \n]
set channel [open $out/reports/hold_cells_[file rootname [file tail $env(CHECK_DB)]].rpt w]
puts $channel [join $lines \n]
close $channel
