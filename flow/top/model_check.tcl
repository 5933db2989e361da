# Port slacks of the routed block timed flat, or of its timing model, at one corner

foreach setting {MODEL_CHECK_SIDE MODEL_CHECK_OUT FLOW_CORNER} {
    if {![info exists ::env($setting)]} {
        error "$setting is not set"
    }
}
set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
set side $::env(MODEL_CHECK_SIDE)
set out $::env(MODEL_CHECK_OUT)
file mkdir $out
# input slew in ps and output load in fF at every port
set boundary {0 10}
if {[info exists ::env(MODEL_CHECK_BOUNDARY)]} {
    set boundary $::env(MODEL_CHECK_BOUNDARY)
}
lassign $boundary ::input_slew ::output_load
set netlist $build/final/$design.v

read_lef $tech_lef
if {$side eq "flat"} {
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [cell_libraries $corner] {
        read_liberty $lib
    }
    foreach {lef lib} [concat [macro_views rtr_slice $corner] [macro_views $design $corner]] {
        if {[string match build/*/abstract/* $lef]} continue
        read_lef $lef
        read_liberty $lib
    }
    read_verilog build/rtr_slice/final/rtr_slice.v
    read_verilog $netlist
    link_design -hier $design
    proc read_parasitics {} {
        global build design
        foreach copy [get_cells -hierarchical -filter "ref_name =~ rtr_slice*" *] {
            read_spef -path [get_full_name $copy] build/rtr_slice/final/rtr_slice.spef
        }
        read_spef $build/final/$design.spef
    }
    read_parasitics
} elseif {$side eq "model"} {
    # The model is linked as the one cell of a wrapper with the block's ports, through the block's
    # own LEF, which checks that the two views name the same pins.
    read_lef $build/abstract/$design.lef
    set model $build/abstract/${design}_$view.lib
    if {[info exists ::env(MODEL_CHECK_LIBERTY)]} {
        set model $::env(MODEL_CHECK_LIBERTY)
    }
    read_liberty $model
    set source [open $netlist]
    set declarations {}
    set names {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[llength $names] && ![regexp {^\s*(input|output|$)} $line]} {
            break
        }
    }
    close $source
    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module model_check ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "$design u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $out/wrapper.v
    link_design model_check
} else {
    error "MODEL_CHECK_SIDE is flat or model, not $side"
}

read_sdc [file join [file dirname [info script]] model_check.sdc]
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
    read_parasitics
}

# port slacks, in ps
set table [open $out/ports.tsv w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port eq "clk"} continue
    set object [get_ports $port]
    puts $table [format "%s\t%s\t%s\t%s" $port [get_property $object direction] \
        [get_property $object slack_max] [get_property $object slack_min]]
}
close $table

# clock arrival at the port registers, in ps
# These are the flip-flops that capture the data ports or launch to them. Reset and scan reach far
# more registers and are left out, as are clock gates, whose clock arrives ahead of their registers.
if {$side eq "flat"} {
    set data_ports [get_ports {west* east* mgmt_* sensor_*}]
    set registers {}
    foreach path [find_timing_paths -from [all_inputs] -through $data_ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_property $path endpoint]] input
    }
    foreach path [find_timing_paths -to [get_ports -filter "direction == output" $data_ports] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_property $path startpoint]] output
    }
    set table [open $out/port_registers.tsv w]
    puts $table "pin\tside\tclock_pin\tearly_ps\tlate_ps"
    dict for {pin kind} $registers {
        set cell [get_cells -of_objects [get_pins $pin]]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
        if {$clock_pin eq ""} continue
        puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $pin $kind [get_full_name $clock_pin] \
            [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
    }
    close $table
}
puts "model check: $side $corner written to $out"
