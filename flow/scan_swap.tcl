source flow/common.tcl

read_libraries SS
read_db $out/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# swapMaster refuses masters with more terminals and scan_replace crashes on
# this kit, so each flop is rebuilt as its scan twin under the same name with
# the same CLK, D and QN nets. SI and SE stay open until stitching.
set flop_master [$db findMaster $env(FLOP_CELL)]
set scan_master [$db findMaster $env(SCAN_FLOP_CELL)]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $flop_master} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $flop_master} {
    incr left
  }
}
if {$left} {
  error "$left flops were not swapped"
}
puts "swapped [llength $flops] flops to $env(SCAN_FLOP_CELL)"
set channel [open $out/reports/2_scan.rpt w]
puts $channel "scan flops         [llength $flops] ($env(SCAN_FLOP_CELL))"
close $channel

write_db $out/2_scan.odb
