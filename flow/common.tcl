set out $env(FLOW_DIR)
set platform $env(FLOW_PLATFORM)
file mkdir $out/reports

proc read_libraries {corner} {
  # The kit's libraries carry timing groups on output pins, which are ignored.
  suppress_message STA 1212
  foreach vt $::env(VT_TAGS) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty $::platform/lib/${group}_${vt}_${corner}.lib
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $::platform/lib/$macro.lib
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
# the slow corner loaded.
proc load_checkpoint {name} {
  read_libraries SS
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
