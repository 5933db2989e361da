# Bad input: a multicycle path to the pin of a register that the netlist does not have
# expect: FAIL sdc: [WARNING STA-0363] pin 'tag_req_valid_q$_DFF_P_/D' not found.

source constraints/rtr_slice.sdc
set_multicycle_path -setup 2 -to [get_pins {tag_req_valid_q$_DFF_P_/D}]
