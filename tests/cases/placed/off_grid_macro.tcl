# Bad input: the ID table SRAM half an M4 track above its place
# expect: FAIL macro: u_id_route.u_table.u_macro has 75 of 75 signal pins off their layer's tracks

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

set sram [[ord::get_db_block] findInst u_id_route.u_table.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y + 24}]
$sram setPlacementStatus LOCKED
write_db $::env(CASE_DB)
