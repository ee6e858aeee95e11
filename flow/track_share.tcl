source flow/common.tcl

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [core_box]

# A track counts as blocked where a supply shape, grown by the layer's spacing
# to that shape and half a minimum wire, covers its centre line. Partly
# blocked tracks count by length.
proc blocked_share {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set low [$::core yMin]
    set high [$::core yMax]
    set along_low [$::core xMin]
    set along_high [$::core xMax]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set low [$::core xMin]
    set high [$::core xMax]
    set along_low [$::core yMin]
    set along_high [$::core yMax]
  }
  set first [expr {int(ceil(double($low - $origin) / $step))}]
  set last [expr {int(floor(double($high - $origin) / $step))}]
  set half_wire [expr {[$layer getWidth] / 2}]

  # covered intervals along each track
  set covered {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          set width [expr {[$box yMax] - [$box yMin]}]
          set across [list [$box yMin] [$box yMax]]
          set along [list [$box xMin] [$box xMax]]
        } else {
          set width [expr {[$box xMax] - [$box xMin]}]
          set across [list [$box xMin] [$box xMax]]
          set along [list [$box yMin] [$box yMax]]
        }
        set length [expr {[lindex $along 1] - [lindex $along 0]}]
        set keep [expr {[$layer getSpacing $width $length] + $half_wire}]
        set from [expr {int(ceil(double([lindex $across 0] - $keep - $origin) / $step))}]
        set to [expr {int(floor(double([lindex $across 1] + $keep - $origin) / $step))}]
        set start [expr {max([lindex $along 0], $along_low)}]
        set end [expr {min([lindex $along 1], $along_high)}]
        if {$end <= $start} {
          continue
        }
        for {set track [expr {max($from, $first)}]} {$track <= min($to, $last)} {incr track} {
          dict lappend covered $track [list $start $end]
        }
      }
    }
  }

  # merged length
  set blocked 0
  dict for {track intervals} $covered {
    set reach -1
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval start end
      if {$start > $reach} {
        incr blocked [expr {$end - $start}]
        set reach $end
      } elseif {$end > $reach} {
        incr blocked [expr {$end - $reach}]
        set reach $end
      }
    }
  }
  set total [expr {double($last - $first + 1) * ($along_high - $along_low)}]
  return [list [expr {100.0 * $blocked / $total}] [expr {$last - $first + 1}] [dict size $covered]]
}

set failed 0
set lines {}
foreach {layer limit} [list M6 $env(GRID_M6_MAX_SHARE) M7 $env(GRID_M7_MAX_SHARE)] {
  lassign [blocked_share $layer] share tracks touched
  set verdict [expr {$share <= $limit && $touched > 0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend lines [format "%s  %5.1f%% of %d tracks blocked (%d touched), limit %d%%  %s" \
    $layer $share $tracks $touched $limit $verdict]
}
puts [join $lines \n]
set channel [open $out/reports/track_share.rpt w]
puts $channel [join $lines \n]
close $channel
if {$failed} {
  puts "track share over the limit, or no supply straps on a layer"
  exit 1
}
