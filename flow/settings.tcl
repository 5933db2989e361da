# Flow settings for both levels, by stage

set platform $::env(FLOW_HOME)/platforms/asap7

# procedures that wrap the router's own commands, given by the tool's make include
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set build build/$design
file mkdir $build

# LAYOUT_THREADS sets a session's threads in place of the usual 8.
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} {
    set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads

# libraries
# Every stage times at the slow corner, the one that sets the clock. Only the slice's timing
# models are also written at the typical and fast corners, each in a session of its own.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set vt_flavours {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
proc cell_libraries {corner} {
    global platform vt_flavours
    set libraries {}
    foreach vt $vt_flavours {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    return $libraries
}
set cell_libs [cell_libraries $corner]

# LEF and Liberty of each level's macros; the slice's own views are written from its routed layout.
# The SRAM models have one view, which serves every corner.
proc macro_views {level corner} {
    global platform
    set view [string tolower $corner]
    dict get [dict create \
        rtr_slice [list \
            $platform/lef/fakeram_256x64.lef $platform/lib/NLDM/fakeram_256x64.lib \
            $platform/lef/fakeram7_256x32.lef $platform/lib/NLDM/fakeram7_256x32.lib] \
        wivenhoe_rtr [list \
            $platform/lef/fakeregfile_128x64.lef $platform/lib/NLDM/fakeregfile_128x64.lib \
            macros/thermal_sensor.lef macros/thermal_sensor_$view.lib \
            build/rtr_slice/abstract/rtr_slice.lef build/rtr_slice/abstract/rtr_slice_$view.lib]] $level
}
set view [string tolower $corner]

# With a list of corners, each corner's libraries are read under its own name, so that one
# session can repair setup at the slow corner and hold at the fast one.
proc read_libraries {{corners {}}} {
    global tech_lef cell_lefs cell_libs design corner
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {![llength $corners]} {
        foreach lib $cell_libs {
            read_liberty $lib
        }
        foreach {lef lib} [macro_views $design $corner] {
            read_lef $lef
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach {lef lib} [macro_views $design [lindex $corners 0]] {
        read_lef $lef
    }
    foreach each $corners {
        foreach lib [concat [cell_libraries $each] [dict values [macro_views $design $each]]] {
            read_liberty -corner $each $lib
        }
    }
}

# Each stage starts from the database that the one before it saved. Clock wires are priced on M5,
# where the tree runs. At the top level the long crossing wires run on M6 and M7, so signal wires
# are priced there too; inside a slice the platform's average of the lower layers holds.
proc read_stage {stage {corners {}}} {
    global build design
    read_libraries $corners
    read_db $build/$stage.odb
    read_sdc constraints/$design.sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$design eq "wivenhoe_rtr"} {
        set_wire_rc -signal -layers {M6 M7}
    }
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# floorplan
set netlist $build/synth/synth.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set site asap7sc7p5t
set utilization 0.52
# Slice outline frozen at RTL freeze (52% utilization then)
set slice_outline {127.818 65.340}
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0

# block arrangement, shared by both levels
# The slice's height is chosen so that two columns of slices, the channel, the edge strips
# and the band make a block of this aspect. The band is taller than its crossing groups alone
# need, because the slices' tag and configuration buses also run along it to the shared logic.
# Global routing of the placed block overflowed 61,000 gcell edges (14% of the die) with a 48.6 um
# band and 18,500 with 58.3 um.
set block_aspect 1.4
set channel_width 11.88
set strip_width 5.4
set strip_height 5.4
set band_height 58.32
set sensor_halo 4.0

# pins
# Pins are exactly as wide as the wire. M4 and M6 take rectangles only, so a wire that runs end-on
# into a wider pin makes a T, which the block's router marks at every slice edge pin.
set pin_depth 0.5
set pin_width [dict create M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032]

# power grid
set rail_width 0.018
set rail_pitch 0.540
set strap_pitch 5.4
set m5_strap_offset 0.300
set m6_strap_offset 0.513
set sram_strap_pitch 1.35
set sram_strap_offset 0.6

# Moves a macro's west edge, given in microns, so that its edges stay clear of the M5 straps
# and every strap that crosses the macro lands on its M4 rails. Macros 8.36 and 16.72 um wide
# then have their edges 1.0, 3.96 and 4.48 um past a strap.
proc clear_of_straps {x core_x} {
    global strap_pitch m5_strap_offset site_width
    set past [expr {fmod($x - $core_x - $m5_strap_offset, $strap_pitch)}]
    expr {round(($x + 1.0 - $past) / $site_width) * $site_width}
}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The band's logic is spread thinner than the slice's, because the crossing groups and the tag
# buses take much of the band's horizontal wiring. Release 1.1's read order and delay lines need
# more than 0.45 to stay inside the band: at 0.45 a third of them went into the edge strips, and at
# 0.56 the band's horizontal layers overflowed.
set place_density [dict get {rtr_slice 0.62 wivenhoe_rtr 0.52} $design]
set cell_padding 1
set setup_margin 20
set signal_layers [dict get {rtr_slice M2-M6 wivenhoe_rtr M2-M7} $design]
set clock_layers [dict get {rtr_slice M4-M6 wivenhoe_rtr M4-M7} $design]

# Timing, area, threshold voltage mix and routability of a placed level, in build/LEVEL/reports.
# Timing is read twice: on placement estimates, and on the global routes' layers and lengths.
proc report_placement {} {
    global build
    set reports $build/reports
    file mkdir $reports
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/4_place_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/4_place_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
    report_wns > $reports/4_place_summary.rpt
    report_tns >> $reports/4_place_summary.rpt
    report_design_area >> $reports/4_place_summary.rpt

    # threshold voltage mix
    set flavours [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    set channel [open $reports/4_place_summary.rpt a]
    dict for {flavour count} $flavours {
        puts $channel [format "%-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $channel
    puts [read [open $reports/4_place_summary.rpt]]

    # routability, and timing on the global routes
    global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
    estimate_parasitics -global_routing
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
        > $reports/4_place_routed_setup.rpt
    set channel [open $reports/4_place_summary.rpt a]
    puts $channel "on global routes:"
    close $channel
    report_wns >> $reports/4_place_summary.rpt
    report_tns >> $reports/4_place_summary.rpt
}

# clock tree and repair behind it
# Both corners are read into one session, so that setup is repaired at the slow one and hold at
# the fast one. The hold margin covers the 4 to 6 ps that a slice's hold loses once the block is
# timed flat.
set repair_corners {SS FF}
# Behind the tree the scan flops may change size and threshold, as other cells do. Only the
# rising-edge twins can take their place, since a flop is never swapped for another function.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 25
set clock_max_slew 60
set hold_margin 10

# The SDC holds scan_en by case analysis, under which the timer leaves the enable's buffer tree out
# of its slew and load checks, though sign-off checks them in both modes. Electrical repair runs
# with the enable free, and the SDC is read again after it.
proc repair_design_with_scan_free {} {
    global design
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc constraints/$design.sdc
}

# routing
# Setup is repaired again on the global routes, with a smaller margin, since detailed routes and
# extraction came out better than the global routes' estimate.
set layer_adjustment 0.25
set route_setup_margin 10
# Global routing keeps a quarter of M2 and M3 for pin access but less of the upper layers, which
# the detailed router filled without a violation at 110% of the global router's capacity. With
# 0.25 on every layer, the route of one placement still overflowed 6 gcell edges west of the SRAMs.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15}
# Each gap is filled with cells of its neighbours' threshold flavour, whose implant they continue.
set fill_cells {}
foreach vt $vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# post-route ECO
# The ECO stage repairs the routed level on its extracted wires, with the routing margins. Only the
# cells that it adds, sizes or moves are placed again, and only the nets that reach them are
# routed again.

# The routed level's parasitics, extracted with the kit's rules and read back one SPEF a corner.
# The rules hold a single model, so the corners' files hold the same extraction. The SDC is read
# again behind them, because its port delays count from the clock arrivals on these wires. Read
# before them, it left the routed slice's setup 2.4 ps better and its hold 0.4 ps worse, while read
# behind them both come within 0.5 ps of sign-off.
proc read_extracted {stage {corners {}}} {
    global build design platform repair_corners
    if {![llength $corners]} {
        set corners $repair_corners
    }
    file mkdir $build/parasitics
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach each $corners {
        set spef $build/parasitics/${stage}_[string tolower $each].spef
        write_spef $spef
        read_spef -corner $each $spef
    }
    read_sdc constraints/$design.sdc
}

# Worst slack, summed failing slack and failing endpoints of setup and hold, and the pins that
# break a slew or load limit, at each corner, as the timer's reports give them. Slew and load are
# counted with scan_en free, as electrical repair sees them.
proc report_slacks {text {outcome VIOLATED}} {
    lmap {line slack} [regexp -all -inline "(-?\[\\d.\]+) \\((?:$outcome)\\)" $text] { set slack }
}
proc timing_figures {} {
    global repair_corners design
    set figures [dict create]
    foreach each $repair_corners {
        foreach {side delay} {setup max hold min} {
            with_output_to_variable text [list report_checks -path_delay $delay -corner $each -format end]
            set worst none
            set slacks [report_slacks $text MET|VIOLATED]
            if {[llength $slacks]} {
                set worst [format %.2f [tcl::mathfunc::min {*}$slacks]]
            }
            with_output_to_variable text [list report_check_types -${delay}_delay -violators -corner $each]
            set failing [report_slacks $text]
            dict set figures "$each $side WNS (ps)" $worst
            dict set figures "$each $side TNS (ps)" [format %.2f [tcl::mathop::+ 0.0 {*}$failing]]
            dict set figures "$each $side failing endpoints" [llength $failing]
        }
    }
    unset_case_analysis [get_ports scan_en]
    foreach each $repair_corners {
        foreach {check limit} {slew max_slew load max_capacitance} {
            with_output_to_variable text [list report_check_types -$limit -violators -corner $each]
            dict set figures "$each $check failing pins" [llength [report_slacks $text]]
        }
    }
    read_sdc constraints/$design.sdc
    return $figures
}

# The worst setup or hold slack over the corners, and the pins that break a slew or load limit
proc worst_figure {figures side} {
    set slacks {}
    dict for {figure value} $figures {
        if {[string match "* $side WNS*" $figure] && $value ne "none"} {
            lappend slacks $value
        }
    }
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : inf}
}
proc failing_pins {figures} {
    tcl::mathop::+ 0 {*}[dict values [dict filter $figures key "* failing pins"]]
}

# Each instance's master, place and orientation, and each signal net's pins, by name
proc instance_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}
proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
proc net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set snapshot [$net getName] [pin_names $net]
        }
    }
    return $snapshot
}

# Instances added, resized, moved and removed since a snapshot. A cell that was resized and moved
# counts as resized.
proc instance_changes {snapshot} {
    set changes [dict create added {} resized {} moved {} removed {}]
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $snapshot $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $snapshot $name] master x y orientation
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $name
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orientation]} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $snapshot] {
        if {![dict exists $present $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}
proc changed_instances {changes} {
    set changed [dict create]
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] {
            dict set changed $name 1
        }
    }
    return $changed
}

# Legalizes the changed cells alone. Every other placed cell is locked meanwhile, so that the
# legalizer cannot move it off its wires.
proc place_changed {changes} {
    set changed [changed_instances $changes]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Signal nets that are new, whose pins changed, or that reach a changed cell. Their wires are
# destroyed, so that the incremental routes start from their pins.
proc touched_nets {snapshot changes} {
    set changed [changed_instances $changes]
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [pin_names $net]
        set hit [expr {![dict exists $snapshot [$net getName]] || [dict get $snapshot [$net getName]] ne $pins}]
        foreach pin $pins {
            if {$hit} {
                break
            }
            set hit [dict exists $changed [file dirname $pin]]
        }
        if {$hit} {
            lappend touched $net
        }
    }
    return $touched
}
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Clock pin slew
# Sign-off holds the slew at every register clock pin to 60 ps at TT. The tree builder sizes its
# leaves on estimated wires, and a dense leaf can come out a few ps over once routed. Such a leaf
# gets a second driver of the same size, fed from the same net, which takes the half of its pins
# that lies farther from the first along the wider side of their spread.
set clock_slew_corner TT
set clock_slew_target 55

proc clock_pin_slew {iterm corner} {
    set name [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_slews -corner $corner -digits 2 [get_pins $name]]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
        error "no slew read at $name: $text"
    }
    expr {max($rise, $fall)}
}

# Nets that the tree's buffers drive and that reach no further tree buffer
proc clock_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc worst_clock_pin_slew {corner} {
    set worst 0.0
    foreach net [clock_leaf_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [clock_pin_slew $iterm $corner])}]
            }
        }
    }
    format %.2f $worst
}

proc split_clock_leaves {corner target} {
    set block [ord::get_db_block]
    set split {}
    foreach net [clock_leaf_nets] {
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                set worst [expr {max($worst, [clock_pin_slew $iterm $corner])}]
            }
        }
        if {$worst <= $target || [llength $loads] < 2 || [$net isDoNotTouch]} {
            continue
        }
        if {[lsearch -exact [lmap iterm $loads { [[$iterm getInst] getMaster] getType }] BLOCK] >= 0} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set source [[$driver findITerm A] getNet]

        # the pins beyond the median along the wider side
        set places [lmap iterm $loads { list {*}[[$iterm getInst] getLocation] $iterm }]
        set xs [lmap place $places { lindex $place 0 }]
        set ys [lmap place $places { lindex $place 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set places [lsort -integer -index $axis $places]
        set half [expr {[llength $places] / 2}]
        lassign [$driver getLocation] driver_x driver_y
        set near [lrange $places 0 [expr {$half - 1}]]
        set far [lrange $places $half end]
        if {[lindex [list $driver_x $driver_y] $axis] > [lindex [lindex $places $half] $axis]} {
            lassign [list $far $near] near far
        }

        # second driver at the middle of its pins
        set name [$driver getName]_split
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        set leaf [odb::dbNet_create $block [$net getName]_split]
        $leaf setSigType CLOCK
        [$clone findITerm A] connect $source
        [$clone findITerm Y] connect $leaf
        foreach place $far {
            set iterm [lindex $place 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap place $far { lindex $place 0 }]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $far { lindex $place 1 }]] / double([llength $far]))}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend split [format "%s %.1f ps, %d of %d pins moved" [$net getName] $worst [llength $far] [llength $loads]]
    }
    return $split
}

proc nothing_changed {changes} {
    expr {![llength [concat {*}[dict values $changes]]]}
}

# The ECO report: the figures before and after, the cells that changed and the nets routed again
proc write_eco_report {path before after instances changes touched markers} {
    global design repair_corners
    set channel [open $path w]
    puts $channel "ECO of $design after routing, timed on wires extracted at [join $repair_corners { and }]"
    puts $channel ""
    puts $channel [format "%-30s %10s %10s" figure before after]
    dict for {figure value} $before {
        puts $channel [format "%-30s %10s %10s" $figure $value [dict get $after $figure]]
    }
    puts $channel ""
    if {[nothing_changed $changes]} {
        puts $channel "Nothing changed. The repair added, resized, moved and removed no cell, so 6_1_eco.odb is a copy"
        puts $channel "of 6_route.odb."
        close $channel
        return
    }
    puts $channel [format "cells added %d, resized %d, moved %d, removed %d; nets routed again %d; router markers %d" \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
        [llength [dict get $changes removed]] [llength $touched] $markers]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach kind {added resized moved removed} {
        puts $channel "\n$kind"
        foreach name [dict get $changes $kind] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lassign [$inst getLocation] x y
                set now [format "%s at (%.3f, %.3f)" [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            if {[dict exists $instances $name]} {
                lassign [dict get $instances $name] master x y
                set was [format "%s at (%.3f, %.3f)" $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            switch $kind {
                added { puts $channel "  $name $now" }
                removed { puts $channel "  $name $was" }
                default { puts $channel "  $name $was, now $now" }
            }
        }
    }
    puts $channel "\nnets routed again"
    foreach net $touched {
        puts $channel "  [$net getName]"
    }
    close $channel
}
