# Placed tile with one stream pin on the wrong edge

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_SOURCE_DEF)

# Move in_data[0] from the north edge to the middle of the west edge
set block [ord::get_db_block]
set bterm [$block findBTerm {in_data[0]}]
set die [$block getDieArea]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [$die xMin] [expr {$middle - 9}] \
  [expr {[$die xMin] + 72}] [expr {$middle + 9}]
$bpin setPlacementStatus PLACED
puts "case: in_data\[0\] moved from [$layer getName] on the north edge to M4 on the west edge"
write_def $::env(CASE_DEF)
