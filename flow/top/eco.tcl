# Block ECO after routing: repair on the extracted wires, then place and route only what changed

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
read_stage 6_route [concat $repair_corners $clock_slew_corner]

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
source [file join [file dirname [info script]] bank_strips.tcl]
set reports $build/reports
file mkdir $reports
set final $build/final
file mkdir $final

# reset trunk and bank pin edges
# The trunks keep their dont_touch from the earlier stages. A reset trunk net that is routed again
# stays on M6 and M7, as in the route stage, and the banks' pin edges get their strips again.
keep_nets_on_layers M6-M7 [get_nets {rst_root rst_hub rst_spine*}]
set bank_strips [add_bank_strips]

# timing on the routed wires
read_extracted 6_route [concat $repair_corners $clock_slew_corner]
set before [timing_figures]
dict set before "$clock_slew_corner clock pin slew (ps)" [worst_clock_pin_slew $clock_slew_corner]

# repair
# Fill comes out first, so that new and larger cells find room. Each repair runs only where the
# extracted figures miss its limit or margin, because the repairs also buffer long wires and resize
# cells on nets that meet every limit, and take those nets' wires off.
remove_fillers
set instances [instance_snapshot]
set nets [net_snapshot]
global_route -start_incremental
set split_leaves [split_clock_leaves $clock_slew_corner $clock_slew_target]
foreach line $split_leaves {
    puts "clock leaf split: $line"
}
if {[failing_pins $before]} {
    repair_design_with_scan_free
}
if {[worst_figure $before setup] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
}
# A split leaf clocks its moved pins earlier, which takes hold from paths out of them, so hold is
# repaired after any split too.
if {[worst_figure $before hold] < $hold_margin || [llength $split_leaves]} {
    repair_timing -hold -hold_margin $hold_margin
}
set changes [instance_changes $instances]

# A repair that changes nothing leaves the routed stage's files as the final ones.
if {[nothing_changed $changes]} {
    foreach {from to} [list 6_route.odb 6_1_eco.odb 6_route.def 6_1_eco.def 6_route.def final/$design.def \
                           6_route.v final/$design.v] {
        file copy -force $build/$from $build/$to
    }
    write_eco_report $reports/6_1_eco.rpt $before $before $instances $changes {} 0
    puts [read [open $reports/6_1_eco.rpt]]
    exit
}

# placement and routing of what changed
place_changed $changes
set changes [instance_changes $instances]
set touched [touched_nets $nets $changes]
destroy_wires $touched
global_route -end_incremental
detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1
set markers [regexp -all {violation type} [read [open $reports/6_1_eco_drc.rpt]]]
remove_bank_strips $bank_strips

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database, DEF and netlist are written before the extraction, which drops the router's patches.
write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def
file copy -force $build/6_1_eco.def $final/$design.def
write_verilog $final/$design.v

# timing on the new wires
read_extracted 6_1_eco [concat $repair_corners $clock_slew_corner]
set after [timing_figures]
dict set after "$clock_slew_corner clock pin slew (ps)" [worst_clock_pin_slew $clock_slew_corner]
foreach each $repair_corners {
    report_checks -path_delay max -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/6_1_eco_setup_[string tolower $each].rpt
    report_checks -path_delay min -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/6_1_eco_hold_[string tolower $each].rpt
}
write_eco_report $reports/6_1_eco.rpt $before $after $instances $changes $touched $markers
puts [read [open $reports/6_1_eco.rpt]]
