# Floorplan check input with one SRAM turned

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(TURN_MACRO)]
if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
  utl::error FLW 931 "No SRAM $::env(TURN_MACRO) in $::env(PLACED_DB)"
}

# Turn it about its own lower left corner, so that it covers the same area
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set before [$inst getOrient]
$inst setPlacementStatus PLACED
$inst setOrient $::env(TURN_ORIENT)
$inst setLocation $x $y
$inst setPlacementStatus FIRM
set box [$inst getBBox]
if {[$box xMin] != $x || [$box yMin] != $y} {
  utl::error FLW 932 "[$inst getName] moved while turning"
}
puts "Turned [$inst getName] from $before to [$inst getOrient]"

# Write the copy
write_db $::env(TURNED_DB)
