# Bad input for the floorplan check: one green bank turned

read_db $::env(SOURCE_DB)
set inst [[ord::get_db_block] findInst u_front.u_bank_g1.u_macro]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
puts "turn_macro: [$inst getName] now [$inst getOrient]"
write_db $::env(BAD_DB)
