# Wivenhoe-RTR block constraints for both modes, in ps and fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# clk
set period [dict get {func 909 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag bank model comes with a typical view only, so its arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is tied by mode: 1 while the chains shift, 0 in functional operation.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drive and load
# A timing model written from this file leaves the driver out, or every arc would carry its delay.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction max ports} {
    set_${direction}_delay {*}$::outside -max $max $ports
    set_${direction}_delay {*}$::outside -min 0 $ports
}

# west interface
set budget [expr {$mode eq "shift" ? 3000 : 410}]
port_budget input $budget [get_ports {west*_valid west*_header*}]
port_budget output $budget [get_ports {west*_ready west*_np_ready}]

# east interface
set budget [expr {$mode eq "shift" ? 3000 : 365}]
port_budget output $budget [get_ports {east*_valid east*_decision* east_thermal_trip}]
port_budget input $budget [get_ports {east*_ready east*_np_space}]

# management port
set budget [expr {$mode eq "shift" ? 3000 : 455}]
port_budget input $budget [get_ports {mgmt_valid mgmt_data* mgmt_last mgmt_rsp_ready}]
port_budget output $budget [get_ports {mgmt_ready mgmt_rsp_valid mgmt_rsp_data* mgmt_rsp_last}]

# sensor codes
set budget [expr {$mode eq "shift" ? 3000 : 455}]
port_budget output $budget [get_ports {sensor_code* sensor_valid sensor_alarm}]

# reset and scan
set budget [expr {$mode eq "shift" ? 3000 : 455}]
port_budget input $budget [get_ports {rst_n scan_en scan_in*}]
port_budget output $budget [get_ports scan_out*]

# thermal trip
set sensor [get_cells -hierarchical -filter "ref_name == thermal_sensor"]
set trip [get_pins [get_full_name $sensor]/trip]
# The trip output is asynchronous to clk and only enters the three-stage synchronizer.
# Its wire is bounded to one functional period so that the first stage sees a new level within a cycle.
set_max_delay -ignore_clock_latency 909 -from $trip
# A level from an asynchronous source has no hold relation to clk.
set_false_path -hold -from $trip
