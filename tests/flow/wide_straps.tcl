source flow/common.tcl

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set core [core_box]
set layer [[[ord::get_db] getTech] findLayer M7]

# one VDD strap over the west third of the core
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [$core dx] / 3}] [$core yMax] STRIPE

write_db $env(SPOILED_DB)
