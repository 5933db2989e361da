# Hand-off views of one routed level in one mode: the constraints as plain SDC, and in the
# functional mode the parasitics

set design $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
source [file join [file dirname [info script]] settings.tcl]

# The project's SDC works its port delays out from the built tree, so it is read on the routed
# database and written back as the plain commands that it gave.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_stage 6_1_eco
set_propagated_clock [all_clocks]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_sdc -no_timestamp $handoff/${design}_$mode.sdc

if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/$design.spef
}
