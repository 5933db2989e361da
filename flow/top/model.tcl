# Block timing model of one corner, from the routed netlists and parasitics of both levels timed flat

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]

# The slices are read as their own netlists and parasitics rather than through their timing models,
# so that the block's arcs into and out of a slice carry its wires and tree as flat timing sees them.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [cell_libraries $corner] {
    read_liberty $lib
}
foreach {lef lib} [concat [macro_views rtr_slice $corner] [macro_views wivenhoe_rtr $corner]] {
    if {[string match build/*/abstract/* $lef]} continue
    read_lef $lef
    read_liberty $lib
}
read_verilog build/rtr_slice/final/rtr_slice.v
read_verilog $build/final/$design.v
link_design -hier $design

# Linking gives each slice copy a module of its own (rtr_slice, rtr_slice_u_slice1 and so on).
proc read_parasitics {} {
    global build design
    foreach copy [get_cells -hierarchical -filter "ref_name =~ rtr_slice*" *] {
        read_spef -path [get_full_name $copy] build/rtr_slice/final/rtr_slice.spef
    }
    read_spef $build/final/$design.spef
}
read_parasitics

# The model is written without port drivers, or each arc would carry the driver's delay.
set timing_model 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
# A load that the SDC sets after the parasitics is timed wrongly until they are read again.
read_parasitics

set abstract $build/abstract
file mkdir $abstract
write_timing_model -library_name ${design}_$view $abstract/${design}_$view.lib
write_sdc -no_timestamp $abstract/${design}_$view.sdc
