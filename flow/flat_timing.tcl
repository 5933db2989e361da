# Flat timing of a level with the routed netlists and parasitics of the blocks inside it, one mode and corner a session

foreach setting {SIGNOFF_MODE FLAT_CORNER FLAT_DESIGN FLAT_NETLISTS FLAT_SPEF FLAT_REPORTS FLAT_PORTS} {
    if {![info exists ::env($setting)]} {
        error "$setting is not set"
    }
}
set design $::env(FLAT_DESIGN)
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLAT_CORNER)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
file delete $reports/summary.txt $reports/clock_pins.tsv

# libraries
# The hardened blocks come as their own netlists, so their abstracts stay out.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [cell_libraries $corner] {
    read_liberty $lib
}
foreach {lef lib} [concat [macro_views rtr_slice $corner] [macro_views wivenhoe_rtr $corner]] {
    if {[string match build/*/abstract/* $lef]} continue
    read_lef $lef
    read_liberty $lib
}

# netlists, blocks first
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $design

# parasitics
# Every copy of a block gets its block's file. Linking uniquifies the copies' modules (rtr_slice,
# rtr_slice_u_slice1 and so on), so they are found by the name's start.
proc read_parasitics {} {
    if {[info exists ::env(FLAT_BLOCK_SPEFS)]} {
        foreach {module spef} $::env(FLAT_BLOCK_SPEFS) {
            set copies [get_cells -hierarchical -filter "ref_name =~ ${module}*" *]
            if {![llength $copies]} {
                error "no instance of $module in $::design"
            }
            foreach copy $copies {
                read_spef -path [get_full_name $copy] $spef
            }
        }
    }
    read_spef $::env(FLAT_SPEF)
}
read_parasitics

# constraints
# The tree is built, so the SDC's port delays count from the mean arrival of the flat design.
set sdc constraints/$design.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# A load that the SDC sets after the parasitics is timed wrongly until they are read again.
read_parasitics

# parasitics of every loaded net
# Drivers without a load (a full adder's unused carry) have no wire to extract, so they don't count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing 0
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set listing [expr {$part eq ""}]
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
            lappend bare $name
        }
    }
}

# clock arrival at the registers
# Each register's early and late arrival is written, in ns. Macros and clock gates are no sinks of
# the tree. Registers that capture from or launch to FLAT_PORTS are marked.
set ns [sta::time_sta_ui 1e-9]
set inputs [get_ports -quiet -filter "direction == input" $::env(FLAT_PORTS)]
set outputs [get_ports -quiet -filter "direction == output" $::env(FLAT_PORTS)]
if {![llength $inputs] || ![llength $outputs]} {
    error "FLAT_PORTS ($::env(FLAT_PORTS)) names no input or no output of $design"
}
set at_ports {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set at_ports [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    dict set at_ports [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}
set table [open $reports/clock_pins.tsv w]
puts $table "clock\tperiod_ns\tpin\tearly_ns\tlate_ns\tport"
foreach clock [all_clocks] {
    set period [expr {[get_property $clock period] / $ns}]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [drives_clock $cell]} continue
        puts $table [format "%s\t%.4f\t%s\t%.5f\t%.5f\t%d" [get_full_name $clock] $period [get_full_name $pin] \
            [expr {[get_property $pin arrival_min_rise] / $ns}] [expr {[get_property $pin arrival_max_rise] / $ns}] \
            [dict exists $at_ports [get_full_name $cell]]]
    }
}
close $table

# slack
# Setup is judged at the slow corner and hold at the fast one. The summary is written last, so
# that it stands only for a session that ran to its end.
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
report_checks -path_delay $side -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/$check.rpt
set summary [open $reports/summary.txt w]
puts $summary "session $::SIGNOFF_MODE $corner"
puts $summary [format "%s wns %.4f tns %.4f" $check [expr {[sta::worst_slack -$side] / $ns}] \
    [expr {[sta::total_negative_slack -$side] / $ns}]]
puts $summary "unannotated [llength $bare] [lrange $bare 0 4]"
close $summary
