# Block placement with the slices as hard macros: timing-driven global placement, scan stitching, repair

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 3_pdn

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# global placement
# The first pass only orders the scan chains by location. It is not timing driven, because
# timing-driven placement buffers nets, and the unstitched scan inputs ride on the flops' own outputs.
global_placement -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source flow/scan/stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# timing repair against ideal clocks
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_wns > $reports/4_place_summary.rpt
report_tns >> $reports/4_place_summary.rpt
report_design_area >> $reports/4_place_summary.rpt

# threshold voltage mix
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set channel [open $reports/4_place_summary.rpt a]
dict for {flavour count} $flavours {
    puts $channel [format "%-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $channel
puts [read [open $reports/4_place_summary.rpt]]

# routability, and timing on the global routes
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/4_place_routed_setup.rpt
set channel [open $reports/4_place_summary.rpt a]
puts $channel "on global routes:"
close $channel
report_wns >> $reports/4_place_summary.rpt
report_tns >> $reports/4_place_summary.rpt
