# Verilog netlist of a saved layout stage

set design $::env(LAYOUT_DESIGN)
source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build/$::env(LAYOUT_STAGE).odb

# Tap cells have no logic pins and no Liberty model, so they stay out of the netlist.
write_verilog -remove_cells [list $tap_cell] $::env(LAYOUT_NETLIST)
