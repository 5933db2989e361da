# Slice pins: headers west, decisions east at the same heights, shared-logic buses north

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Port names in bit order, from the netlist.
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Nearest track of a layer to a coordinate across its direction, in microns
proc on_track {layer value} {
    global block dbu
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($value * $dbu)}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($nearest - $target)} {
            set nearest $track
        }
    }
    expr {$nearest / double($dbu)}
}

# Places pins at the given pitch along an edge, centred on the given point, on alternating layers.
# A horizontal-layer pin sits on the west or east edge, a vertical-layer pin on the north or south edge.
# The first pin is put on a track of its layer, so the pitch must be a whole number of tracks.
proc place_row {names edge layers centre pitch} {
    global die_width die_height pin_depth pin_width
    set first [on_track [lindex $layers 0] [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [dict get $pin_width $layer]
        switch $edge {
            west  { set location [list 0 $along]; set size [list $pin_depth $width] }
            east  { set location [list $die_width $along]; set size [list $pin_depth $width] }
            south { set location [list $along 0]; set size [list $width $pin_depth] }
            north { set location [list $along $die_height]; set size [list $width $pin_depth] }
        }
        if {$name ne ""} {
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        }
        incr index
    }
}

# west and east
# Slot i of the west edge and slot i of the east edge are at the same height, so a header bit and
# the decision bit of the same position line up across the slice and across the block.
# All of them are on M4, every sixth track. The block can set a mirrored slice on its own M4
# tracks or on its M6 tracks, never on both, so M6 is not used here.
set west [concat {west_valid west_ready west_np_ready} [port_bits west_header*]]
set east [concat {east_valid east_ready east_np_space} [port_bits east_decision*] {"" ""}]
set middle [expr {$die_height / 2.0}]
place_row $west west {M4} $middle 0.288
place_row $east east {M4} $middle 0.288

# north
# The shared-logic buses, clock, reset and control face the band once the slice is placed at the top.
# The return lane sits in the middle of the edge. The entry is used in the last cycle, next to the
# east port registers, and at the block the return lanes of the west and the east slices then lie
# as close to the four banks as the one slice layout allows (at the east end, the east slices'
# lanes lay 135 um from the banks on average and the band overflowed).
set north {}
foreach pattern {tag_req_* tag_early_* tag_wr_* tag_alloc_* free_in_* clk rst_n slice_id* scan_en tag_rsp_* cfg_valid
                 cfg_op* cfg_index* cfg_select* cfg_data* cfg_done cfg_rd_data*} {
    set north [concat $north [port_bits $pattern]]
}
place_row $north north {M5} [expr {$die_width / 2.0}] 0.384

# south
set south [concat [port_bits scan_in*] [port_bits scan_out*]]
place_row $south south {M5} [expr {$die_width / 2.0}] 0.192

save_stage 2_pins
