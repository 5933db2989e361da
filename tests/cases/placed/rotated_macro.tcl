# Bad input: the ID table SRAM turned by 90 degrees
# expect: FAIL macro: u_id_route.u_table.u_macro is placed R90, not R0, R180, MX or MY

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

set sram [[ord::get_db_block] findInst u_id_route.u_table.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setOrient R90
$sram setLocation $x $y
$sram setPlacementStatus LOCKED
write_db $::env(CASE_DB)
