source flow/common.tcl

read_libraries SS
read_physical
read_verilog $out/1_synth.v
link_design $env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]

# macros by name
# Ring macros sit in the top's wrappers (luma_ring_3.macro), the mesh macros
# in mesh_store (u_mesh_store.macro0.macro and macro1).
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(luma_ring|chroma_ring|ovl_ring)_(\d+)} $name -> ring index]} {
    dict set macros ${ring}_$index $inst
  } elseif {[regexp {mesh_store.*macro(\d+)} $name -> index]} {
    dict set macros mesh_$index $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set planned [lsearch -all -inline -not -exact [concat $env(NORTH_MACROS) $env(SOUTH_MACROS)] PINS]
if {[lsort [dict keys $macros]] ne [lsort $planned]} {
  error "macros found: [lsort [dict keys $macros]]\nmacros planned: [lsort $planned]"
}

# cell area
# Flops count at the area of their scan twin, which replaces them after this
# stage. The figure goes into the floorplan report, and the floorplan check
# holds it to the starting utilization.
set flop_master [$db findMaster $env(FLOP_CELL)]
set scan_master [$db findMaster $env(SCAN_FLOP_CELL)]
set cell_area 0.0
set flops 0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {$master eq $flop_master} {
    set master $scan_master
    incr flops
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# The die was sized from the first synthesis at the starting utilization and
# is fixed with the RTL, so a later netlist is laid out in the same outline.
set margin $env(DIE_MARGIN)
set die_width $env(DIE_WIDTH)
set die_height $env(DIE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/make_tracks.tcl

set core [core_box]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# macro rows
# Each row is flush with its core edge. Macros stand on a step of one channel
# and one macro width from the west edge, the channel on their pin side (west,
# in R0 and MX). Those east of the pin gap take the step position nearest the
# east edge, so every channel keeps the same phase as the M5 straps, and the
# gap takes what is left.
set channel $env(MACRO_CHANNEL)
set macro_master [$db findMaster [lindex $env(MACRO_NAMES) 0]]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set step [expr {$channel + $macro_width}]
set pin_track [microns [[[$db getTech] findLayer $env(PIN_LAYER_HORIZONTAL)] getPitch]]
set gaps {}
foreach {row orient y} [list NORTH $env(NORTH_ORIENT) [expr {$core_top - $macro_height}] \
                             SOUTH $env(SOUTH_ORIENT) $core_bottom] {
  set names $env(${row}_MACROS)
  set split [lsearch -exact $names PINS]
  set west [lrange $names 0 [expr {$split - 1}]]
  set east [lrange $names [expr {$split + 1}] end]
  set gap_left [expr {$core_left + [llength $west] * $step}]
  set east_steps [expr {int(floor(($core_right - $core_left) / $step)) - [llength $east]}]
  set gap_right [expr {$core_left + $east_steps * $step}]
  set x $core_left
  foreach name [concat $west $east] {
    if {$name eq [lindex $east 0]} {
      set x $gap_right
    }
    # place_macro puts the pins on their tracks and may round up past the
    # core edge, so a macro is moved inward by one track until it fits. The
    # retry would otherwise see the macro overlap its own old place.
    set inst [dict get $macros $name]
    set row_y $y
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $channel}] $row_y] -orientation $orient
    while {[microns [[$inst getBBox] yMax]] > $core_top || [microns [[$inst getBBox] yMin]] < $core_bottom} {
      set row_y [expr {$row_y + ($row eq "NORTH" ? -$pin_track : $pin_track)}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list [expr {$x + $channel}] $row_y] \
        -orientation $orient -allow_overlap
    }
    set x [expr {$x + $step}]
  }
  dict set gaps $row [list $gap_left $gap_right]
  puts [format "%s row: pin gap %.2f to %.2f um (%.2f um)" $row $gap_left $gap_right [expr {$gap_right - $gap_left}]]
}
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# channel blockages
# The channels on the pin side keep room for each macro's clock leaf buffer
# and its hold cells, so the global placer is kept out of them by a soft
# blockage that legalization and repair may still use.
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [database_units [expr {[microns [$box xMin]] - $channel}]] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}

# pins
# Each edge takes its ports in the order listed, bus bits in index order,
# spread evenly over its range on the pin layer's tracks. West and east pins
# stay in the band between the macro rows, north and south pins in the gaps.
# The core clock enters at the southwest corner, in the channel west of
# mesh_0, where the trunk starts. hresetn sits between ahb_hreadyout and
# ahb_hresp, because its gate on them has 100 ps from pin to pin.
set band_bottom [expr {$core_bottom + $macro_height}]
set band_top [expr {$core_top - $macro_height}]
proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
set edges [list \
  left   [list $band_bottom $band_top] {cam_valid cam_ready cam_first cam_last cam_data* \
                                         pose_valid pose_ready pose_last pose_data* rst_core_n} \
  right  [list $band_bottom $band_top] {disp_valid disp_ready disp_first disp_last disp_data*} \
  top    [dict get $gaps NORTH] {ovl_valid ovl_ready ovl_first ovl_last ovl_data*} \
  bottom [dict get $gaps SOUTH] {hclk ahb_hsel ahb_hwrite ahb_hready ahb_htrans* ahb_hsize* \
                                  ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout hresetn ahb_hresp \
                                  scan_en scan_in* scan_out*} \
  corner [list $core_left [expr {$core_left + $channel}]] {clk_core}]
set placed {}
foreach {edge range patterns} $edges {
  set names [pins_of $patterns]
  lappend placed {*}$names
  if {$edge in {left right}} {
    set layer [[$db getTech] findLayer $env(PIN_LAYER_HORIZONTAL)]
  } else {
    set layer [[$db getTech] findLayer $env(PIN_LAYER_VERTICAL)]
  }
  set grid [$block findTrackGrid $layer]
  set track_pitch [microns [expr {$edge in {left right} ? [lindex [$grid getGridPatternY 0] 2] : [lindex [$grid getGridPatternX 0] 2]}]]
  set track_offset [microns [expr {$edge in {left right} ? [lindex [$grid getGridPatternY 0] 0] : [lindex [$grid getGridPatternX 0] 0]}]]
  lassign $range low high
  set tracks [expr {int(($high - $low) / $track_pitch / ([llength $names] + 1))}]
  if {$tracks < $env(PIN_PITCH_TRACKS)} {
    error "$edge edge: [llength $names] pins do not fit in [expr {$high - $low}] um at $env(PIN_PITCH_TRACKS) tracks a pin"
  }
  set pitch [expr {$tracks * $track_pitch}]
  set start [expr {($low + $high - ([llength $names] - 1) * $pitch) / 2.0}]
  set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set width [microns [$layer getWidth]]
  set length [expr {4 * $width}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pitch}]
    switch $edge {
      left    {set location [list [expr {$length / 2}] $position]; set size [list $length $width]}
      right   {set location [list [expr {$die_width - $length / 2}] $position]; set size [list $length $width]}
      top     {set location [list $position [expr {$die_height - $length / 2}]]; set size [list $width $length]}
      default {set location [list $position [expr {$length / 2}]]; set size [list $width $length]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -placed_status
    incr index
  }
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a side: $missing"
}

# taps
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $env(MACRO_ROW_HALO) -halo_width_y $env(MACRO_ROW_HALO)

# report
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set lines [list \
  [format "die                %.3f x %.3f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "core               %.3f x %.3f um, %.1f um2" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_area] \
  [format "standard cells     %d, %.1f um2 with %d flops at scan flop area" $cells $cell_area $flops] \
  [format "macros             %d, %.1f um2" [dict size $macros] $macro_area] \
  [format "tap cells          %d, %.1f um2" $taps $tap_area] \
  [format "utilization        %.1f%% (cells and macros), %.1f%% with taps" \
     [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
     [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]]
set channel_file [open $out/reports/2_floorplan.rpt w]
puts $channel_file [join $lines \n]
close $channel_file
puts [join $lines \n]

write_db $out/2_floorplan.odb
