# Slice abstract for the top level: LEF and the timing model of one corner

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]

# The model is written without port drivers, or each arc would carry the driver's delay.
set timing_model 1
read_stage 4_place
estimate_parasitics -placement

set abstract $build/abstract
file mkdir $abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract/rtr_slice.lef
}
write_timing_model -library_name rtr_slice_$view $abstract/rtr_slice_$view.lib
