# Parasitics of a routed level after its ECO stage, for the hand-off and the block's timing models

set design $::env(LAYOUT_DESIGN)
source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build/6_1_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
