# Bad input: one output port without a delay, in shift mode
# mode: shift
# expect: FAIL timing: unconstrained endpoint: cfg_done

source constraints/rtr_slice.sdc
unset_output_delay -clock clk [get_ports cfg_done]
