# Bad input: the VDD vias between the straps and the ID table SRAM's rails removed
# expect: FAIL supply: VDD: unconnected instance u_id_route.u_table.u_macro

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set sram [$block findInst u_id_route.u_table.u_macro]
set box [$sram getBBox]
foreach wire [[$block findNet VDD] getSWires] {
    foreach shape [$wire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $shape
        }
    }
}
write_db $::env(CASE_DB)
