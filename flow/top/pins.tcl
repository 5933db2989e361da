# Block pins: each slice's ports beside it or in the band, management and sensor north

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 1_floorplan

# Block pins are as wide as the wire, since the width tables of M4 and M6 allow no width between
# the wire's and five times it.
set pin_width [dict create M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc place_one {name edge layer along} {
    global die_width die_height pin_depth pin_width
    set width [dict get $pin_width $layer]
    switch $edge {
        west  { set location [list 0 $along]; set size [list $pin_depth $width] }
        east  { set location [list $die_width $along]; set size [list $pin_depth $width] }
        south { set location [list $along 0]; set size [list $width $pin_depth] }
        north { set location [list $along $die_height]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Places pins at the given pitch along an edge, centred on the given point, on alternating layers.
proc place_row {names edge layers centre pitch} {
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        place_one $name $edge [lindex $layers [expr {$index % [llength $layers]}]] [expr {$first + $index * $pitch}]
        incr index
    }
}

# Places each block pin level with the slice pin that it feeds, on that pin's layer.
# The slice pin's name is the block pin's without the slice number.
proc place_beside {names edge slice} {
    global block dbu
    set inst [$block findInst $slice]
    foreach name $names {
        regsub {^(west|east|scan_in|scan_out)\d*} $name {\1} slice_pin
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
            set slice_pin "scan_$direction\[[expr {$bit % 8}]\]"
        }
        set iterm [$inst findITerm $slice_pin]
        set box [$iterm getBBox]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        if {$edge in {west east}} {
            set along [expr {[$box yCenter] / double($dbu)}]
        } else {
            set along [expr {[$box xCenter] / double($dbu)}]
        }
        place_one $name $edge $layer $along
    }
}

proc port_group {side number} {
    if {$side eq "west"} {
        concat [list west${number}_valid west${number}_ready west${number}_np_ready] [port_bits west${number}_header*]
    } else {
        concat [list east${number}_valid east${number}_ready east${number}_np_space] [port_bits east${number}_decision*]
    }
}

# slice ports beside their slices
place_beside [port_group west 0] west u_slice0
place_beside [port_group west 2] west u_slice2
place_beside [port_group east 1] east u_slice1
place_beside [port_group east 3] east u_slice3

# crossing groups within the band
# Each pair shares the band's height on two layers, so both groups lie between the bank row and
# the north slices' edge.
set band [lindex [lsort -real [lmap cell [get_cells -filter "ref_name == rtr_slice"] {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    expr {[$box yMax] / double($dbu)}
}]] 0]
set band_centre [expr {$band + $band_height / 2.0}]
place_row [port_group west 1] west {M4} $band_centre 0.192
place_row [port_group west 3] west {M6} $band_centre 0.192
place_row [port_group east 0] east {M4} $band_centre 0.192
place_row [concat [port_group east 2] east_thermal_trip] east {M6} $band_centre 0.192

# north
# Clock, reset, scan enable, management and sensor pins sit over the north channel, where their
# wires go down to the band.
set north {}
foreach pattern {mgmt_valid mgmt_last mgmt_ready mgmt_data* clk rst_n scan_en mgmt_rsp_valid mgmt_rsp_last
                 mgmt_rsp_ready mgmt_rsp_data* sensor_valid sensor_alarm sensor_code*} {
    set north [concat $north [port_bits $pattern]]
}
place_row $north north {M5 M7} [expr {$die_width / 2.0}] 0.096

# scan
# Slice chains leave through the slices' outer edges, the band's chains beside the north group.
for {set slice 0} {$slice < 4} {incr slice} {
    set names {}
    for {set bit [expr {8 * $slice}]} {$bit < 8 * $slice + 8} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    place_beside $names [expr {$slice < 2 ? "south" : "north"}] u_slice$slice
}
set band_chains {}
for {set bit 32} {$bit < 36} {incr bit} {
    lappend band_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set north_end [tcl::mathfunc::max {*}[lmap name $north { [[$block findBTerm $name] getBBox] xMax }]]
set chain_gap 4.0
set chain_pitch 0.192
set chain_centre [expr {$north_end / double($dbu) + $chain_gap + $chain_pitch * ([llength $band_chains] - 1) / 2.0}]
place_row $band_chains north {M5} $chain_centre $chain_pitch

save_stage 2_pins
