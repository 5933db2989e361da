# Bad input for the port skew: one leaf buffer of the tree, ten times slower, feeds east decision registers

source constraints/rtr_slice.sdc
set register [lindex [get_cells u_out_queue.east_decision*] 0]
foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    }
}
set_timing_derate -early 10 -cell_delay $leaf
set_timing_derate -late 10 -cell_delay $leaf
