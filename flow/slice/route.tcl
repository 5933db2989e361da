# Slice routing: global route, repair on its wires, detailed route, fill

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
read_stage 5_cts $repair_corners

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# global route
# A route that still overflows stops here, before the detailed router spends its time on it. The
# route is made again in full behind the repair, whose incremental update can leave an edge over.
proc route_globally {report} {
    file delete $report
    global_route -allow_congestion -verbose -congestion_report_file $report
    if {[file exists $report]} {
        set overflow [regexp -all {violation type} [read [open $report]]]
        if {$overflow} {
            error "global route overflows on $overflow gcell edges, see $report"
        }
    }
}
route_globally $reports/6_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
repair_design_with_scan_free
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt
report_clock_skew >> $reports/6_route_summary.rpt
report_design_area >> $reports/6_route_summary.rpt
puts [read [open $reports/6_route_summary.rpt]]
