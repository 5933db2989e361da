# Bad input: one input port without a delay
# expect: FAIL timing: input port missing set_input_delay: east_np_space

source constraints/rtr_slice.sdc
unset_input_delay -clock clk [get_ports east_np_space]
