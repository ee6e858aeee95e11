source flow/common.tcl

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# cam_data[0] moves from the west edge to the east edge
set pin [lindex [[$block findBTerm "cam_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y [$box yMin]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

write_db $env(SPOILED_DB)
