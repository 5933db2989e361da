# Good input that the bad cases start from: the placed slice with every supply pin connected

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

global_connect
write_db $::env(CASE_DB)
