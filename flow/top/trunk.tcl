# Procedures for the block's hand-built clock and reset trunks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}
proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list [microns $x] [microns $y]
}

# slice insertion delay
# The midpoint of the model's shortest and longest clock tree path at the given input slew,
# for a rising edge. Each slice's registers are clocked that long after its clock pin.
proc slice_insertion {library slew} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set indices [dict create]
    foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set indices $name [split $index ,]
    }
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 10}]]
    set clock_pin [string range $text $start $end]
    set delays {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $clock_pin -> template values]} {
            error "$library has no ${side}_clock_tree_path on clk"
        }
        set index [dict get $indices $template]
        set values [split $values ,]
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $slew} {incr i} {}
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# Rising-edge arrival at a pin, midway between early and late, and its rising slew, at one corner.
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}
proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    regexp {\^ ([\d.]+):([\d.]+)} $text -> least greatest
    return $greatest
}

# hand-placed buffers
# Each is named clock_WHAT or reset_WHAT and drives the net clk_WHAT or rst_WHAT.
proc trunk_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block [string map {clock_ clk_ reset_ rst_} $name]]
    if {[string match clock_* $name]} {
        $output setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}
proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}
proc hand_cells {prefix} {
    lmap inst [$::block getInsts] { if {![string match ${prefix}_* [$inst getName]]} continue; get_cells [$inst getName] }
}

# Sets or clears dont_touch on the trunk's buffers and the nets that they drive, so that repair
# neither sizes them nor buffers their wires. The band tree's root net is left free for the tree.
proc hold_trunk {prefix hold} {
    set command [expr {$hold ? "set_dont_touch" : "unset_dont_touch"}]
    foreach cell [hand_cells $prefix] {
        $command $cell
        set net [[[$::block findInst [get_full_name $cell]] findITerm Y] getNet]
        if {[$net getName] ne "clk_band"} {
            $command [get_nets [$net getName]]
        }
    }
}

proc slice_pins {name} {
    lmap cell [get_cells -filter "ref_name == rtr_slice"] { [$::block findInst [get_full_name $cell]] findITerm $name }
}

# The trunk's frame: the x of the given port, the core's top, and the band's bottom, middle and top.
proc trunk_frame {port} {
    set boxes [lmap pin [slice_pins clk] { [$pin getInst] getBBox }]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { microns [$box yMax] }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { microns [$box yMin] }]]
    list [microns [[[$::block findBTerm $port] getBBox] xCenter]] [microns [[$::block getCoreArea] yMax]] \
        $bottom [expr {($bottom + $top) / 2.0}] $top
}

# A buffer under the port drives the wire down the north channel, which has no rows, to a hub at
# the top of the band. The hub feeds a spine buffer level with each slice column, whose two slices'
# pins lie straight above and below it. Returns the hub's net.
proc build_trunk {prefix port net pin_name master} {
    lassign [trunk_frame $port] x core_top band_bottom band_middle band_top
    set root [trunk_buffer ${prefix}_root $master $x [expr {$core_top - 2.0}] $net]
    set hub [trunk_buffer ${prefix}_hub $master $x [expr {$band_top - 2.0}] $root]
    set columns [dict create]
    foreach pin [slice_pins $pin_name] {
        dict lappend columns [format %.3f [lindex [iterm_place $pin] 0]] $pin
    }
    set spine 0
    dict for {column pins} $columns {
        move_loads $pins [trunk_buffer ${prefix}_spine$spine $master $column $band_middle $hub]
        incr spine
    }
    return $hub
}

# slice balance
# Each slice's registers should see the clock when the band's registers do on average, at the
# given corner and with parasitics from the given estimate. A branch that is early gets a buffer
# beside the slice's clock pin; if the slices are late, the band's root waits behind one instead.
# The new buffers take the size that leaves the smallest worst lag. A step that leaves the worst
# lag no smaller is taken back, and ends the balance. The buffers added are numbered on from the
# given count.
proc slice_lag {pin corner} {
    set name [[$pin getInst] getName]/clk
    set library build/rtr_slice/abstract/rtr_slice_[string tolower $corner].lib
    set insertion [slice_insertion $library [pin_slew $name $corner]]
    expr {[pin_arrival $name $corner] + $insertion - [mean_clock_arrival clk $corner]}
}
proc slice_lags {corner} {
    lmap pin [slice_pins clk] { slice_lag $pin $corner }
}
proc worst_lag {lags} {
    tcl::mathfunc::max {*}[lmap lag $lags { expr {abs($lag)} }]
}
proc show_lags {corner lags {note ""}} {
    puts [format "slice lag at %s: %s ps%s" $corner [join [lmap lag $lags { format %.1f $lag }] {, }] $note]
}
proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    odb::dbInst_destroy $inst
    move_loads $loads $input
    odb::dbNet_destroy $output
}
proc balance_slices {corner estimate first} {
    set tolerance 5.0
    set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
    set band_input [[$::block findInst clock_band] findITerm A]
    set slice_pins [slice_pins clk]
    hold_trunk clock 0
    set step $first
    set lags [slice_lags $corner]
    while {1} {
        show_lags $corner $lags
        set late {}
        if {[tcl::mathfunc::min {*}$lags] > $tolerance} {
            lappend late $band_input
        } else {
            foreach pin $slice_pins lag $lags {
                if {$lag < -$tolerance} {
                    lappend late $pin
                }
            }
        }
        if {![llength $late]} {
            break
        }
        set added {}
        foreach iterm $late {
            move_loads [list $iterm] [trunk_buffer clock_delay$step [lindex $sizes 0] {*}[iterm_place $iterm] [$iterm getNet]]
            lappend added [$::block findInst clock_delay$step]
            incr step
        }
        detailed_placement
        set before [worst_lag $lags]
        set best {}
        foreach size $sizes {
            foreach inst $added {
                $inst swapMaster [[ord::get_db] findMaster $size]
            }
            estimate_parasitics {*}$estimate
            set tried [slice_lags $corner]
            if {![llength $best] || [worst_lag $tried] < [worst_lag [lindex $best 1]]} {
                set best [list $size $tried]
            }
        }
        lassign $best size lags
        foreach inst $added {
            $inst swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics {*}$estimate
        if {[worst_lag $lags] >= $before} {
            show_lags $corner $lags ", taken back"
            foreach inst $added {
                remove_clock_buffer $inst
            }
            incr step -[llength $added]
            detailed_placement
            estimate_parasitics {*}$estimate
            break
        }
    }
    hold_trunk clock 1
    expr {$step - $first}
}
