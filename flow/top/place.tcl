# Block placement with the slices as hard macros: timing-driven global placement, scan stitching, repair

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 3_pdn

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# global placement
# The first pass only orders the scan chains by location. It is not timing driven, because
# timing-driven placement buffers nets, and the unstitched scan inputs ride on the flops' own outputs.
# The second pass is not timing driven either at the block: there its buffering once took the loads
# of bank 0's domain register onto a buffer of bank 2's (release 1.1, record top-final-w2), which
# sign-off's equivalence check found. The repair below sees the timing.
global_placement -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source flow/scan/stitch.tcl
global_placement -incremental -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# The second pass moves the flops, so the chains are ordered again. Stitching adds
# scan_out buffers after the grid's global_connect, so their supply pins are joined here.
source flow/scan/stitch.tcl
global_connect

# port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs

# reset trunk
# A slice spreads its reset over most of the period inside, so the reset must reach the four
# slices' pins, which lie beside their clock pins at the band's edges, soon after its port. It
# takes the clock's way, over a trunk of large buffers that starts at the port, beside its port
# buffer, and that repair leaves alone. The band's own reset loads stay on the port buffer.
source [file join [file dirname [info script]] trunk.tcl]
set reset_port [[$block findBTerm rst_n] getNet]
build_trunk reset rst_n $reset_port rst_n BUFx16f_ASAP7_75t_SL
hold_trunk reset 1
set_dont_touch [get_nets [$reset_port getName]]

# electrical repair
repair_design

# timing repair against ideal clocks
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place

report_placement
