# Block floorplan: 2 x 2 slices, the band across the middle with the tag banks and the sensor

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Cuts the rows out of a region given in microns, so that it holds no cells, taps or end caps.
proc cut_rows_in {region} {
    global block dbu
    lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        set west_sites [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $step : 0}]
        set east_start [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $step)) * $step}]
        set east_sites [expr {([$box xMax] > $east_start) ? ([$box xMax] - $east_start) / $step : 0}]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orientation HORIZONTAL $east_sites $step
        }
    }
}

# outline
# Two slice columns with the channel between them, a strip of rows at each edge for the port
# buffers, and the band between the south and north slices.
set slice_master [[ord::get_db] findMaster rtr_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set die_width [snap [expr {2 * $slice_width + $channel_width + 2 * $strip_width}] 0.432]
set die_height [snap [expr {2 * $slice_height + $band_height + 2 * $strip_height}] 0.27]
set margin 1.08
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "block outline: %.3f x %.3f um, %.2f:1; slice %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height]

# slices
# The south slices are upright and the north ones mirrored about the x axis, so that every
# slice's tag, configuration, clock and reset pins face the band. Their x origins and the south
# row's y origin sit on the pitch of M4, M5 and M6, so that the pins of the upright slices lie on
# the block's tracks.
set west_x [snap $strip_width 0.432]
set east_x [expr {floor(($west_x + $slice_width + $channel_width) / 0.432) * 0.432}]
set south_y [snap $strip_height 0.192]
set band_y [expr {$south_y + $slice_height}]

# The west and east pins of a mirrored slice land at north_y + height - y, which is on a block
# track only for one north_y in every M4 pitch. The north row is raised to the first such place
# above the band, so a pin is met end-on by a wire of its own width.
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_origin [lindex [$m4_tracks getGridY] 0]
set track_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $track_origin}]
set edge_pin_y [[[$slice_master findMTerm west_valid] getBBox] yCenter]
set band_end [expr {round(($band_y + $band_height) * $dbu)}]
set raise [expr {($track_origin + $edge_pin_y - [$slice_master getHeight] - $band_end) % $track_pitch}]
set north_y [microns [expr {$band_end + $raise}]]
set band_top $north_y
set slice_places [dict create \
    0 [list $west_x $south_y R0] 1 [list $east_x $south_y R0] \
    2 [list $west_x $north_y MX] 3 [list $east_x $north_y MX]]
foreach cell [get_cells -filter "ref_name == rtr_slice"] {
    set name [get_full_name $cell]
    regexp {(\d+)$} $name -> number
    lassign [dict get $slice_places $number] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set channel [expr {$east_x - $west_x - $slice_width}]
foreach cell [get_cells -filter "ref_name == rtr_slice"] {
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    set pin_y [[[$inst findITerm west_valid] getBBox] yCenter]
    puts [format "%s %s at (%.3f, %.3f): edge pins %.3f um above an M4 track" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [expr {($pin_y - $track_origin) % $track_pitch}]]]
}
puts [format "channel %.3f um, band %.3f um from %.3f to %.3f" $channel [expr {$band_top - $band_y}] $band_y $band_top]

# The channels between the columns hold no rows, so their tracks are all for the crossing wires.
cut_rows_in [list [expr {$west_x + $slice_width}] $south_y $east_x $band_y]
cut_rows_in [list [expr {$west_x + $slice_width}] $band_top $east_x [expr {$band_top + $slice_height}]]

# sensor
# It sits at the block centre with a cell-free halo, and no signal may cross it below M6.
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {($band_y + $band_top) / 2.0}]
set sensor [get_full_name [get_cells -hierarchical -filter "ref_name == thermal_sensor"]]
set sensor_master [[$block findInst $sensor] getMaster]
# Its pins are on M4, so it is moved off the M4 grid by as much as its first pin is.
set m4_pitch [microns $track_pitch]
set pin_box [lindex [[lindex [[$sensor_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_offset [microns [expr {($track_origin - [$pin_box yCenter]) % $track_pitch}]]
set sensor_x [snap [expr {$centre_x - [microns [$sensor_master getWidth]] / 2.0}] 0.048]
set sensor_y [expr {[snap [expr {$centre_y - [microns [$sensor_master getHeight]] / 2.0}] $m4_pitch] + $pin_offset}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact
set sensor_box [[$block findInst $sensor] getBBox]
set sensor_region [list [microns [$sensor_box xMin]] [microns [$sensor_box yMin]] \
    [microns [$sensor_box xMax]] [microns [$sensor_box yMax]]]
lassign $sensor_region x0 y0 x1 y1
cut_rows_in [list [expr {$x0 - $sensor_halo}] [expr {$y0 - $sensor_halo}] [expr {$x1 + $sensor_halo}] [expr {$y1 + $sensor_halo}]]
foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -region $sensor_region -layer $layer
}

# tag banks
# They stand upright in one row with the sensor, centred in the band's height, two on each side of
# the sensor, each bank on the side of the column whose slice writes it: from west to east banks 2,
# 0, sensor, 1, 3. Their pins face the centre, where the arbiters and crossbars are. The rows above
# and below them carry the slices' tag and configuration wires past the banks, which block M1 to M4.
# The channel between an inner and an outer bank holds the outer bank's pins and the logic that
# drives them, so it is wider than the one beside the sensor.
set bank_gap 16.0
set outer_bank_gap 24.0
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set bank_width [microns [[[$block findInst [get_full_name [lindex $banks 0]]] getMaster] getWidth]]
set bank_height [microns [[[$block findInst [get_full_name [lindex $banks 0]]] getMaster] getHeight]]
set bank_y [snap [expr {$centre_y - $bank_height / 2.0}] $m4_pitch]
set inner_west [expr {$x0 - $sensor_halo - $bank_gap - $bank_width}]
set inner_east [expr {$x1 + $sensor_halo + $bank_gap}]
set bank_places [dict create \
    0 [list $inner_west MY] 2 [list [expr {$inner_west - $outer_bank_gap - $bank_width}] MY] \
    1 [list $inner_east R0] 3 [list [expr {$inner_east + $outer_bank_gap + $bank_width}] R0]]
foreach cell $banks {
    set name [get_full_name $cell]
    regexp {\[(\d+)\]} $name -> number
    lassign [dict get $bank_places $number] x orientation
    place_macro -macro_name $name -location [list [clear_of_straps $x $margin] $bank_y] -orientation $orientation -exact
}

# taps, and the halo around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/scan/swap.tcl

save_stage 1_floorplan
