source flow/common.tcl

set views $out/views
file mkdir $views

# timing corner
# One corner a session, because with several corners loaded the fast view
# took the slow clock-to-output. The kit has one RC model, so every corner's
# SPEF is the same extraction.
if {[info exists env(VIEW_CORNER)]} {
  set corner $env(VIEW_CORNER)
  set env(TIMING_CORNERS) $corner
  define_corners $corner
  load_checkpoint 6_final $corner
  extract_routed $views/$env(DESIGN)_$corner.spef

  # The model is written from the func SDC without its port driver and load,
  # since write_timing_model counts the clock port's driver into every arc.
  set model_sdc $views/$env(DESIGN)_model.sdc
  set source [open $env(FUNC_SDC)]
  set target [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_sdc $model_sdc
  write_timing_model -scene $corner -library_name $env(DESIGN)_$corner -cell_name $env(DESIGN) \
    $views/$env(DESIGN)_$corner.lib
  report_checks -path_delay max -format end -group_path_count 1 -scenes $corner
  exit
}

# mode constraints
# The SDC is written as sign-off reads it, at both timing corners with the
# slow corner's extraction, so that the port budgets name the same reference
# register.
set mode $env(VIEW_MODE)
load_checkpoint 6_final $env(TIMING_CORNERS)
set spef $views/$env(DESIGN)_[lindex $env(LIB_CORNERS) 0].spef
foreach corner $env(TIMING_CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $env([string toupper $mode]_SDC)
write_sdc -no_timestamp $views/$env(DESIGN)_$mode.sdc

if {$mode ne "func"} {
  exit
}

# netlist
write_verilog -remove_cells [concat $env(FILL_CELLS) $env(TAP_CELL)] $views/$env(DESIGN).v

# abstract
# The supply pins stand at the package feed points on M7, each a square of
# the strap width, in place of the whole straps that the database holds.
# Only this session's copy of the database is changed.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[database_units $env(GRID_M7_WIDTH)] / 2}]
set channel [open signoff/feed_points.toml]
set points {}
foreach line [split [read $channel] \n] {
  regexp {^sources\.(\w+)} $line -> net
  if {[regexp {\["M7", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
    dict lappend points $net $x $y
  }
}
close $channel
foreach net {VDD VSS} {
  set bterm [lindex [[$block findNet $net] getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach {x y} [dict get $points $net] {
    set bpin [odb::dbBPin_create $bterm]
    set cx [database_units $x]
    set cy [database_units $y]
    odb::dbBox_create $bpin $m7 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    $bpin setPlacementStatus FIRM
  }
  puts "$net: [llength [$bterm getBPins]] pins at the feed points"
}
write_abstract_lef -bloat_occupied_layers $views/$env(DESIGN).lef
