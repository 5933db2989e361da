# Bad input: the ID table SRAM moved 4 um east, onto the address table SRAM
# expect: FAIL macro: u_addr_route.u_table.u_macro overlaps u_id_route.u_table.u_macro

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

set sram [[ord::get_db_block] findInst u_id_route.u_table.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + 4032}] $y
$sram setPlacementStatus LOCKED
write_db $::env(CASE_DB)
