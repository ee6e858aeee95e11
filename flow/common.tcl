set out $env(FLOW_DIR)
set platform $env(FLOW_PLATFORM)
file mkdir $out/reports

proc read_libraries {corner {scene {}}} {
  # The kit's libraries carry timing groups on output pins, which are ignored.
  suppress_message STA 1212
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $::env(VT_TAGS) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$option $::platform/lib/${group}_${vt}_${corner}.lib
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty {*}$option $::platform/lib/$macro.lib
  }
}

proc read_physical {} {
  read_lef $::platform/tech.lef
  foreach vt $::env(VT_TAGS) {
    read_lef $::platform/cells_$vt.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $::platform/$macro.lef
  }
}

# Every stage after the floorplan starts from the previous checkpoint with
# the slow corner loaded. From the clock tree on, the fast corner is loaded
# beside it for hold.
proc load_checkpoint {name {corners SS}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_libraries $corner $corner
    }
  } else {
    read_libraries $corners
  }
  read_db $::out/$name.odb
  source $::platform/set_rc.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
  }
  set_dont_use $dont_use
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# extracted parasitics
# The technology LEF carries no cut resistance, so the platform's via values
# go onto the cut layers before OpenRCX runs. Both timing corners read the
# one extraction.
proc extract_routed {spef} {
  set channel [open $::platform/set_rc.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $channel
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The repair edits of an ECO round: cells that existed before keep their
# place, and every net with a new, moved or resized pin loses its detailed
# wires so that the router redoes exactly those nets.
proc snapshot_connections {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set state net [$net getName] [net_pins $net]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc legalize_new_cells {state} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $state inst [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc unroute_touched_nets {state} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set changed [expr {![dict exists $state net [$net getName]] || [dict get $state net [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $state inst [$inst getName]]
          || [dict get $state inst [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  return $touched
}

# endpoint counts and worst slack per corner, appended to a report
proc append_timing {report heading {delays {max min}}} {
  set channel [open $report a]
  puts $channel $heading
  foreach delay $delays {
    puts $channel "[dict get {max setup min hold} $delay] endpoints below zero: [sta::endpoint_violation_count $delay]"
  }
  close $channel
  foreach corner $::env(TIMING_CORNERS) {
    foreach delay $delays {
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $report
    }
  }
}

# signal nets that the router still has to route
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# hold repair on the routed database
# repair_timing -hold sets its buffer count back to zero whenever it backs out
# a buffer that raised a slew or cost setup, so such a pass looks like no
# progress and the command stops with RSZ-0064 after one pass. It is called
# again while it still adds cells. Endpoints it leaves below the margin get a
# delay cell right before their pin by insert_buffer, and the next call
# estimates the new nets and times them.
proc repair_hold_rounds {delay_cell prefix margin} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set cells [llength [$block getInsts]]
    repair_timing -hold -hold_margin $margin -max_utilization 75
    if {[llength [$block getInsts]] > $cells} {
      continue
    }
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                   -slack_max $margin] {
      set name [get_full_name [$end pin]]
      if {[llength [get_ports -quiet $name]] == 0} {
        dict set pins $name 1
      }
    }
    if {[dict size $pins] == 0 || $round == 5} {
      break
    }
    foreach name [dict keys $pins] {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      incr inserted
    }
  }
  return $inserted
}

# outputs driven by a gate
# Flops, buffers, inverters and tie cells may drive an output directly. Any
# other driver gets a buffer at the pin.
proc buffer_gate_outputs {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![$master isSequential]
          && ![regexp {^(BUF|INV|TIE)} [$master getName]]} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -buffer_name output_[$bterm getName]
      }
    }
  }
}

# full reroute of an ECO
# With the wires of the untouched nets kept, the router's first pass floods
# with markers over the whole block (Rect Only, Short and Min Area, most on M2
# and M3): 3,259,948 on r11 after the ECO's repair, and 3,340,635 on r14's ECO
# result with 10 changed nets, against none up to 20% of the same pass. Every
# signal wire is therefore removed and all nets are routed again along their
# guides. Returns the router's marker count, read from its report, which is
# empty when the route ends clean.
proc route_every_net {drc_report} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count $::env(THREADS)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -save_guide_updates -verbose 1
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}
