# Slice floorplan: outline from the netlist's area, table SRAMs on the south edge

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_sdc constraints/$design.sdc

# outline
# The outline was frozen at RTL freeze, when the cells and macros filled 52% of the core, and the
# block is built around it. Later RTL changes fill the same core a little more.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The south margin is a multiple of both the row height and the M4 pitch, so that SRAMs placed on
# the core's edge have their pins on tracks.
set margin 1.08
set south_margin 2.16
lassign $slice_outline die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - $south_margin - $margin}]
set rows [expr {round($core_height / $row_height)}]
puts [format "slice outline: cells and macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um (%d rows), %.1f%% full" \
    $area $die_width $die_height $core_width $core_height $rows [expr {100.0 * $area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $south_margin [expr {$margin + $core_width}] [expr {$south_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# table SRAMs
# The two tables stand back to back on the south edge, a third of the way across, where the table
# read stage sits. The ID table faces west toward the address set-up logic and the address table
# faces east toward the entry correction and translation logic.
set id_table [lindex [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"] 0]
set address_table [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set id_width [expr {[[[$block findInst [get_full_name $id_table]] getMaster] getWidth] / double($dbu)}]
set pair_west [clear_of_straps [expr {$die_width / 3.0 - $id_width}] $margin]
place_macro -macro_name [get_full_name $id_table] -location [list $pair_west $south_margin] -orientation R0 -exact
place_macro -macro_name [get_full_name $address_table] -location [list [expr {$pair_west + $id_width}] $south_margin] \
    -orientation MY -exact

# taps, and the halo around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/scan/swap.tcl

save_stage 1_floorplan
