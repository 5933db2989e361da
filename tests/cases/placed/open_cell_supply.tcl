# Bad input: a register with its VDD pin on no net
# expect: FAIL supply: west_ready$_SDFF_PP0_/VDD is on no net

set design rtr_slice
source flow/settings.tcl
read_libraries
read_db $::env(PLACED_DB)

set register [[ord::get_db_block] findInst {west_ready$_SDFF_PP0_}]
[$register findITerm VDD] disconnect
write_db $::env(CASE_DB)
