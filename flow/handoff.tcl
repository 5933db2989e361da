# Hand-off constraints of one routed level in one mode, as plain SDC

set design $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
source [file join [file dirname [info script]] settings.tcl]

# The project's SDC works its port delays out from the built tree, so it is read on the routed
# database and written back as the plain commands that it gave.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_stage 6_1_eco
set_propagated_clock [all_clocks]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_sdc -no_timestamp $handoff/${design}_$mode.sdc

# The header that write_sdc gives lists the library files it was read with, which the chip does not
# have, so that line is dropped.
set sdc $handoff/${design}_$mode.sdc
set channel [open $sdc]
set lines [lsearch -all -inline -not -glob [split [read -nonewline $channel] \n] "# libraries:*"]
close $channel
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
