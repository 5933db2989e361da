# Bad input: the address table SRAM 20 M4 tracks lower, into the south margin
# expect: FAIL macro: u_addr_route.u_table.u_macro (43.136 1.200) (59.856 43.200) is not inside the core

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

set sram [[ord::get_db_block] findInst u_addr_route.u_table.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y - 960}]
$sram setPlacementStatus LOCKED
write_db $::env(CASE_DB)
