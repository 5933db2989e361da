# Block clock tree: a hand-built trunk to the band and the slices, a tree for the band's registers

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 4_place $repair_corners

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] trunk.tcl]

# tag bank clock pins
# Left on the clock, the banks would get a macro tree of their own, balanced apart from the
# registers. Their pins come off for the tree and are joined to it after.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        foreach name {wclk rclk} {
            set pin [$inst findITerm $name]
            lappend bank_clocks $pin
            $pin disconnect
        }
    }
}

# trunk
# The hub also drives the root of the band's own tree, which takes every other sink.
set clock_net [$block findNet clk]
set loads [lmap iterm [$clock_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set trunk_master BUFx12f_ASAP7_75t_SL
set hub [build_trunk clock clk $clock_net clk $trunk_master]
lassign [trunk_frame clk] x core_top band_bottom band_middle band_top
set band_root [trunk_buffer clock_band $trunk_master $x [expr {$band_top - 3.0}] $hub]
set slice_pins [slice_pins clk]
move_loads [lmap iterm $loads { if {$iterm in $slice_pins} continue; set iterm }] $band_root

# sensor branch
# The sensor's clock gate stands level with the sensor's clock pin, on the east edge, just outside
# the halo, so that the gated net is short. Its branch is built with the band's tree, which
# balances it against the registers.
set sensor [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name == thermal_sensor"]]]
set sensor_clock [[$sensor findITerm clk] getNet]
set sensor_gate [[$sensor_clock getFirstOutput] getInst]
lassign [iterm_place [$sensor findITerm clk]] x y
set halo_edge [expr {[microns [[$sensor getBBox] xMax]] + $sensor_halo}]
$sensor_gate setLocation [expr {round($halo_edge * $dbu)}] [expr {round($y * $dbu)}]
detailed_placement
hold_trunk clock 1

# band tree
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$band_root getName] [$sensor_clock getName]] -buf_list $clock_buffers \
    -no_inverters -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1

# Nets that the clock reaches through tree buffers alone, that is, ahead of every clock gate.
proc ungated_clock_nets {root} {
    set found {}
    set front [list $root]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $found
}

proc distance_to_net {net x y} {
    set nearest inf
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {$ok} {
            set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
        }
    }
    return $nearest
}

# tag bank clock buffers
# Each bank's two clock pins get a buffer beside them, fed from the net above the nearest leaf
# of the band's tree, so that the bank is clocked with the registers around it.
set leaves {}
foreach net [ungated_clock_nets $band_root] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
set bank_buffer [lindex $clock_buffers end]
set bank_number 0
foreach {write read} $bank_clocks {
    lassign [$write getAvgXY] ok x y
    set leaf [lindex [lsort -real -index 0 [lmap net $leaves { list [distance_to_net $net $x $y] $net }]] 0 1]
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set bank [[$write getInst] getName]
    set bank_net [trunk_buffer clock_bank$bank_number $bank_buffer [microns $x] [microns $y] $parent]
    incr bank_number
    move_loads [list $write $read] $bank_net
    puts "$bank clocks buffered from [$parent getName], beside leaf [$leaf getName]"
}
detailed_placement

# slice balance
estimate_parasitics -placement
balance_slices [lindex $repair_corners 0] -placement 0

# timing repair
# The SDC is read again, so that its port delays count from the registers' mean clock arrival.
read_sdc constraints/$design.sdc
estimate_parasitics -placement
repair_design_with_scan_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 5_cts

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/5_cts_tree.rpt
set channel [open $reports/5_cts_summary.rpt w]
foreach each $repair_corners {
    report_checks -path_delay max -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/5_cts_setup_[string tolower $each].rpt
    report_checks -path_delay min -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/5_cts_hold_[string tolower $each].rpt
    set library build/rtr_slice/abstract/rtr_slice_[string tolower $each].lib
    puts $channel [format "%s: setup wns %.1f tns %.1f, hold wns %.1f, register clock %.1f ps" $each \
        [sta::worst_slack -max -corner $each] [sta::total_negative_slack -max -corner $each] \
        [sta::worst_slack -min -corner $each] [mean_clock_arrival clk $each]]
    foreach pin $slice_pins {
        set name [[$pin getInst] getName]/clk
        set arrival [pin_arrival $name $each]
        set insertion [slice_insertion $library [pin_slew $name $each]]
        puts $channel [format "  %s pin %.1f + insertion %.1f = %.1f ps" $name $arrival $insertion \
            [expr {$arrival + $insertion}]]
    }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_clock_skew >> $reports/5_cts_summary.rpt
report_design_area >> $reports/5_cts_summary.rpt
puts [read [open $reports/5_cts_summary.rpt]]
