source flow/common.tcl
source flow/stitch.tcl

load_checkpoint 4_1_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# registers
set flops [scan_flops]
set count [llength $flops]
set chains $env(SCAN_CHAINS)
puts "$count scan flops in [llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]] clock domains"

# chain order
# The die is cut into as many vertical strips as chains, each holding the
# same number of flops within one. Inside a strip the chain takes the flops of
# the other clock before those of SCAN_PORT_CLOCK, which the scan ports are
# timed against, so it changes clock at most once. It snakes through
# horizontal bands of SCAN_BAND_HEIGHT.
set band [database_units $env(SCAN_BAND_HEIGHT)]
set by_x [lsort -integer -index 1 $flops]
set orders {}
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $by_x $taken [expr {$taken + $size - 1}]]
  incr taken $size
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y domain
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$domain eq $env(SCAN_PORT_CLOCK)}] $row $along $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  lappend orders [keep_first_stage_inside $order $chain]
}

# stitching
set buffer_master [$db findMaster $env(SCAN_BUFFER_CELL)]
set lines {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  lassign [stitch_chain $chain $order] previous chain_lockups
  incr lockups $chain_lockups

  # scan_out is tied low in the RTL. The port leaves the tie net and is driven
  # from the last flop through a buffer at the pin.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port_out getNet]
  if {$tie_net ne "NULL"} {
    $port_out disconnect
    if {![llength [$tie_net getBTerms]]} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$out_net ne "NULL"} {
    $out_net rename "scan_out_tie_$chain"
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin [lindex [$port_out getBPins] 0]
  set pin_box [$pin getBBox]
  set core [core_box]
  place_near $buffer [list [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}] \
                           [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]]

  lappend lines [chain_summary $chain $order $chain_lockups]
}
write_chain_record $orders

connect_supplies
puts [join $lines \n]
set channel [open $out/reports/4_2_scan.rpt w]
puts $channel [join $lines \n]
puts $channel "lockup latches     $lockups"
close $channel

write_db $out/4_2_scan_stitch.odb
