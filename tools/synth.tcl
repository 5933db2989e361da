# gatesyn script for one level at the slow corner, driven by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# standard cells at SS, regular threshold first
# The first library read sets the units (ps, fF).
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $library/asap7sc7p5t_[format $group $vt]
    }
}

# macros and hardened blocks
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# barred cells
# Fractional drives are barred as in the layout. Flops must have an SDFH twin for
# the scan swap, so only DFFHQNx1 to x3 stay. The clock gate wrapper's ICGx1 is
# instantiated, and no other latch or gate may be built.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
              ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}

# sources from the level's design JSON
set channel [open $::env(SYNTH_SOURCES)]
set sources [split [string trim [read $channel]] \n]
close $channel
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# registers as written
# Signoff pairs registers by name with the RTL, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Leaky SLVT twins count as larger, so that they go only where paths need them.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# An always-enabled gate would otherwise be dissolved into a plain clock wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt

# threshold mix
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
    incr total
}
set channel [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $channel [format "%-6s %7d %6.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $channel [format "%-6s %7d" total $total]
close $channel
