# Slice clock tree: registers only, SRAMs hung on it after, then repair at both corners

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 4_place $repair_corners

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

# SRAM clock pins
# Left on the clock, the SRAMs get a macro tree of their own that the builder balances apart from
# the registers, and they are clocked well before them. Their pins come off for the tree and are
# joined to it after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin [[$pin getNet] getName]
        $pin disconnect
    }
}

# clock gates
# The skid and stage-0 gates take their enables from west_valid in the same cycle, and the gates
# are clocked a tree level or two ahead of the registers, so their latch setup binds. Every gate
# takes the SLVT twin of the wrapper's cell, whose setup is about 25 ps shorter at SS.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regsub {^(ICGx\d+)_ASAP7_75t_R$} $master {\1_ASAP7_75t_SL} twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
    }
}

# tree
# The SDC is read again behind each tree, so that its port delays count from the registers' mean
# clock arrival.
proc build_tree {} {
    global clock_buffers clock_max_skew clock_max_slew design
    estimate_parasitics -placement
    clock_tree_synthesis -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew -max_slew $clock_max_slew
    set ::clock_tree_built 1
    read_sdc constraints/$design.sdc
    estimate_parasitics -placement
}
build_tree

# Gates whose enable misses the setup margin behind the tree are moved beside the cell that drives
# the enable, and the tree is built again. It then reaches them over a longer wire, which costs
# them less than the enable's wire did.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[get_property [get_pins [$inst getName]/ENA] slack_max] > $setup_margin} {
        continue
    }
    set source [[[[$inst findITerm ENA] getNet] getFirstOutput] getInst]
    $inst setLocation {*}[$source getLocation]
    puts "[$inst getName] moved beside [$source getName]"
    incr moved
}
if {$moved} {
    detailed_placement
    build_tree
}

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

# The x of the M5 strap of a net that lies nearest to a point, outside a macro and its halo. Rows
# beside an SRAM begin at its halo, so a strap inside the halo feeds none of their rails.
proc strap_beside {net macro x} {
    global block macro_halo
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set box [$macro getBBox]
    set nearest {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                continue
            }
            set centre [$shape xCenter]
            if {$centre > [$box xMin] - $halo && $centre < [$box xMax] + $halo} {
                continue
            }
            if {$nearest eq {} || abs($centre - $x) < abs($nearest - $x)} {
                set nearest $centre
            }
        }
    }
    return $nearest
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own, fed from the net above the nearest plain leaf, so that it is
# clocked with the registers around it. Its 25 fF pin would slow a leaf that it joined. The buffer
# stands at the height of the clock pin, beside the nearest VDD strap outside the SRAM's halo:
# placed at the pin, at the end of a row beside the SRAM, it drew its current 4 um along the
# rails to the next strap and dropped 0.64% of the supply.
set sram_buffer [lindex $clock_buffers end]
set dbu [$block getDbUnitsPerMicron]
foreach {pin root} $sram_clocks {
    set leaves {}
    foreach net [ungated_clock_nets [$block findNet $root]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    if {![llength $leaves]} {
        error "no leaf of the $root tree for [[$pin getInst] getName]"
    }
    lassign [$pin getAvgXY] ok x y
    set leaf [lindex [lsort -real -index 0 [lmap net $leaves { list [distance_to_net $net $x $y] $net }]] 0 1]
    set driver [[$leaf getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    $pin connect $parent
    set name [[$pin getInst] getName]
    set strap [strap_beside VDD [$pin getInst] $x]
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
        -buffer_name clkbuf_sram -net_name clknet_sram -location [list [expr {$strap / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "%s clk buffered from %s, beside leaf %s, at x %.3f um" $name [$parent getName] [$leaf getName] \
        [expr {$strap / double($dbu)}]]
}

# timing repair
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
foreach each $repair_corners {
    report_checks -path_delay max -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/5_cts_setup_[string tolower $each].rpt
    report_checks -path_delay min -corner $each -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/5_cts_hold_[string tolower $each].rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
set channel [open $reports/5_cts_summary.rpt w]
foreach each $repair_corners {
    puts $channel [format "%s: setup wns %.1f tns %.1f, hold wns %.1f" $each \
        [sta::worst_slack -max -corner $each] [sta::total_negative_slack -max -corner $each] \
        [sta::worst_slack -min -corner $each]]
}
close $channel
report_clock_skew >> $reports/5_cts_summary.rpt
report_design_area >> $reports/5_cts_summary.rpt
puts [read [open $reports/5_cts_summary.rpt]]
