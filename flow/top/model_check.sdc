# Boundary of the block model check, the same for the flat block and for its model, in ps and fF
# Every port is timed against the clock edge at the block's clk pin, with no driver and no outside
# delay, so that a port's slack reads the arc that the model should give. The session sets the
# input slew and output load.

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation, as in the block's constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tag banks are inside the model, so their own derate is only set where they are seen.
set banks [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $banks]} {
    set_timing_derate -early 0.90 -cell_delay $banks
    set_timing_derate -late 1.10 -cell_delay $banks
}

set_case_analysis 0 [get_ports scan_en]
set_input_transition $::input_slew [delete_from_list [all_inputs] [get_ports clk]]
set_load $::output_load [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
