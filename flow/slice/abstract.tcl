# Slice abstract for the top level: LEF and the timing model of one corner, from the routed slice

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]

# The model is written without port drivers, or each arc would carry the driver's delay. The
# clock is propagated through the built tree.
set timing_model 1
set ::clock_tree_built 1
read_stage 6_1_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set abstract $build/abstract
file mkdir $abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract/rtr_slice.lef
}
write_timing_model -library_name rtr_slice_$view $abstract/rtr_slice_$view.lib
# The constraints that the model was written under stay beside it, where the hand-off check makes
# sure that they set no driver.
write_sdc -no_timestamp $abstract/rtr_slice_$view.sdc
