# Router slice constraints for both modes, in ps and fF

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

# The table SRAM models come with a typical view only, so their arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Scan enable is tied by mode: 1 while the chains shift, 0 in functional operation.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drive and load
# A timing model written from this file leaves the driver out, or every arc would carry its delay.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers, once the tree is built.
# Each figure is the time spent outside the slice; the derivation is in the budget document.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction max ports} {
    if {$::mode eq "shift"} {
        set max 3100
    }
    set_${direction}_delay {*}$::outside -max $max $ports
    set_${direction}_delay {*}$::outside -min 0 $ports
}

# west interface: block budget plus the crossing from the block pin through the band
port_budget input 660 [get_ports {west_valid west_header*}]
port_budget output 630 [get_ports {west_ready west_np_ready}]

# east interface: block budget plus the crossing through the band to the block pin
port_budget output 635 [get_ports {east_valid east_decision*}]
port_budget input 565 [get_ports {east_ready east_np_space}]

# tag request and grant, one cycle through the shared arbiter
port_budget output 719 [get_ports {tag_req_valid tag_req_owner* tag_req_index* tag_req_domain*}]
port_budget input 540 [get_ports tag_req_grant]
port_budget output 719 [get_ports tag_req_early]
# The bank takes the last flag only at the read edge, so it is worked out in cycle 1.
port_budget output 300 [get_ports tag_req_last]

# early tag request, one cycle through the bank's early pick to the read address; the valid flag
# leaves after the proxy bus compare of cycle 0
port_budget output 719 [get_ports {tag_early_owner* tag_early_index* tag_early_domain*}]
port_budget output 600 [get_ports tag_early_valid]

# tag response and frees into the bitmap
port_budget input 550 [get_ports {tag_rsp_entry* tag_rsp_hit}]
port_budget input 600 [get_ports {free_in_valid* free_in_index*}]

# bank writes and frees, registered in the slice
port_budget output 600 [get_ports {tag_wr_valid tag_wr_index* tag_wr_entry* tag_wr_domain*}]
port_budget output 600 [get_ports {tag_alloc_valid tag_alloc_index*}]

# configuration broadcast
port_budget input 520 [get_ports {cfg_valid cfg_op* cfg_index* cfg_select* cfg_data*}]
port_budget output 600 [get_ports {cfg_done cfg_rd_data*}]

# reset, slice number and scan
port_budget input 555 [get_ports {rst_n scan_en}]
# The slice number is tied to a constant beside each slice at the top level, so its budget only
# covers the tie cell and the short wire to the slice pin.
port_budget input 100 [get_ports slice_id*]
port_budget input 485 [get_ports scan_in*]
port_budget output 485 [get_ports scan_out*]
