# Block routing: global route, repair on its wires, detailed route, fill

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
read_stage 5_cts $repair_corners

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
source [file join [file dirname [info script]] trunk.tcl]
set reports $build/reports
file mkdir $reports

# The reset trunk's long wires keep to M6 and M7, whose resistance is the lowest. The clock
# trunk is left to the router, because its balance against the band's tree was struck on
# estimates of the ordinary clock layers.
keep_nets_on_layers M6-M7 [get_nets {rst_root rst_hub rst_spine*}]

# tag bank pin edges
source [file join [file dirname [info script]] bank_strips.tcl]
set bank_strips [add_bank_strips]

# global route
# Edges over the layer adjustment's share of their tracks are reported. The route goes on to the
# detailed router only if the router's own routability check finds that every area fits, and
# stops here otherwise.
proc route_globally {report} {
    file delete $report
    global_route -allow_congestion -verbose -congestion_report_file $report
    if {![file exists $report]} {
        return
    }
    set overflow [regexp -all {violation type} [read [open $report]]]
    if {!$overflow} {
        return
    }
    puts "global route: $overflow gcell edges over the adjusted capacity, see $report"
    if {![routable_despite_congestion [file rootname $report]_crowded.rpt]} {
        error "global route overflows on $overflow gcell edges, and the routability check fails"
    }
}
route_globally $reports/6_congestion.rpt

# repair on the global routes
# Electrical repair is not repeated here. On the global routes it buffered some 11,000 nets into
# and over the slices, for sharper edges than any limit asks, and setup fell to -113 ps. The
# extracted routes meet every slew and load limit without it.
# Hold is repaired with a wider margin than at the tree, because the global routes' estimate read
# the port to slice paths 7 to 12 ps better than extraction.
set route_hold_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
route_globally $reports/6_congestion_repaired.rpt

estimate_parasitics -global_routing
set channel [open $reports/6_global_summary.rpt w]
foreach each $repair_corners {
    puts $channel [format "%s on global routes: setup wns %.1f tns %.1f, hold wns %.1f" $each \
        [sta::worst_slack -max -corner $each] [sta::total_negative_slack -max -corner $each] \
        [sta::worst_slack -min -corner $each]]
}
close $channel
puts [read [open $reports/6_global_summary.rpt]]

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

remove_bank_strips $bank_strips

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database, DEF and netlist are written before any extraction, which drops the router's patches.
write_db $build/6_route.odb
write_def $build/6_route.def
write_verilog $build/6_route.v

# timing on the extracted wires, one corner after the other
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set channel [open $reports/6_route_summary.rpt w]
foreach each $repair_corners {
    report_checks -path_delay max -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/6_route_setup_[string tolower $each].rpt
    report_checks -path_delay min -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/6_route_hold_[string tolower $each].rpt
    puts $channel [format "%s extracted: setup wns %.1f tns %.1f, hold wns %.1f" $each \
        [sta::worst_slack -max -corner $each] [sta::total_negative_slack -max -corner $each] \
        [sta::worst_slack -min -corner $each]]
}
close $channel
foreach each $repair_corners {
    set channel [open $reports/6_route_summary.rpt a]
    puts $channel [format "%s register clock %.1f ps, slice lag %s ps" $each [mean_clock_arrival clk $each] \
        [join [lmap pin [slice_pins clk] { format %.1f [slice_lag $pin $each] }] {, }]]
    close $channel
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt
report_clock_skew >> $reports/6_route_summary.rpt
report_design_area >> $reports/6_route_summary.rpt
puts [read [open $reports/6_route_summary.rpt]]
