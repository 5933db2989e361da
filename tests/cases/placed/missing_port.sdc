# Bad input: an exception on a misspelt port
# expect: FAIL sdc: [WARNING STA-0366] port 'west_vaild' not found.

source constraints/rtr_slice.sdc
set_false_path -hold -from [get_ports west_vaild]
