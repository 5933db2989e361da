# Block power grid: M8/M9 mesh from the bumps, stacks through M7 to the band and the slices, VDDA to the sensor

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [get_full_name [get_cells -hierarchical -filter "ref_name == thermal_sensor"]]

# supply nets
# The sensor has its own supply, VDDA, from a bump of its own, and shares VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern [string map {[ \\[ ] \\] . \\.} $sensor] -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# The M8 and M9 mesh puts a VDD strap of each layer over the sensor's centre, where the VDDA bump
# stands in place of a VDD bump. Those two straps are cut over the sensor, and the VDDA stub takes
# their place. An offset gives the centre line of the first strap.
set core [$block getCoreArea]
set sensor_box [[$block findInst $sensor] getBBox]
set sensor_x [expr {[$sensor_box xCenter] / double($dbu)}]
set sensor_y [expr {[$sensor_box yCenter] / double($dbu)}]
set m8_width 2.0
set m8_pitch 6.0
set m9_width 4.0
set m9_pitch 10.0
set mesh_offset_x [expr {fmod($sensor_x - [$core xMin] / double($dbu), $m9_pitch)}]
set mesh_offset_y [expr {fmod($sensor_y - [$core yMin] / double($dbu), $m8_pitch)}]

# The M7 straps repeat with the slice columns, so that every slice sees its stacks at the same
# places in its own frame and one set of feed points serves the slice's own IR run.
set slice_columns [lsort -real -unique [lmap cell [get_cells -filter "ref_name == rtr_slice"] {
    expr {[[[$block findInst [get_full_name $cell]] getBBox] xMin] / double($dbu)}
}]]
set column_step [expr {[lindex $slice_columns 1] - [lindex $slice_columns 0]}]
set stack_pitch [expr {round(1000 * $column_step / round($column_step / 10.8)) / 1000.0}]

# Sign-off draws a hardened slice's current from its M6 pins at the slice's centre line, so a VDD
# and a VSS stack stand either side of that line. Otherwise the current runs several microns
# along the thin M6 pins, which adds up to 7 mV that the slice's own run already counts.
set stack_width 0.544
set stack_spacing 0.480
set stack_half_pitch [expr {($stack_width + $stack_spacing) / 2}]
set slice_width [expr {[[[ord::get_db] findMaster rtr_slice] getWidth] / double($dbu)}]
set stack_offset [expr {fmod([lindex $slice_columns 0] + $slice_width / 2 - $stack_half_pitch - [$core xMin] / double($dbu), $stack_pitch)}]

# ID table stacks
# The slice's ID table SRAM draws its current at its centre line, 3 um from the nearest stack, which
# left the slice's own run at 0.85% on VDD. One more VDD and VSS stack in the middle of that bay, in
# every slice column, brings it to 0.35%. The SRAM's place is read from the routed slice's DEF and
# its width from its LEF.
proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set id_table_master fakeram7_256x32
set slice_def build/rtr_slice/final/rtr_slice.def
set text [file_text $slice_def]
set placed [string map [list MASTER $id_table_master] {\n\s*-\s+\S+\s+MASTER\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s}]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || ![regexp $placed $text -> table_x]} {
    error "$slice_def places no $id_table_master"
}
foreach {lef lib} [macro_views rtr_slice $corner] {
    if {[regexp "MACRO $id_table_master\\s.*?SIZE\\s+(\\S+)\\s+BY" [file_text $lef] -> table_width]} {
        break
    }
}
if {![info exists table_width]} {
    error "no LEF of the slice's macros gives the size of $id_table_master"
}
set table_centre [expr {round(($table_x / double($def_units) + $table_width / 2) * $dbu)}]

# The centre is taken into the block through each slice's place and orientation. The extra stacks
# repeat with the columns, so it must lie at the same x in every column.
set table_columns [dict create]
foreach cell [get_cells -filter "ref_name == rtr_slice"] {
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set block_x [expr {[$box xMin] + $table_centre}]
    } else {
        set block_x [expr {[$box xMax] - $table_centre}]
    }
    dict set table_columns [$inst getName] [expr {$block_x - [$box xMin]}]
}
if {[llength [lsort -unique [dict values $table_columns]]] != 1} {
    error "the ID tables lie at different places in their slice columns: $table_columns"
}
set id_table_centre [expr {[lindex [dict values $table_columns] 0] / double($dbu)}]
puts [format "ID table centre %.3f um into each slice column" $id_table_centre]
set first_stack [expr {fmod($slice_width / 2 - $stack_half_pitch, $stack_pitch)}]
set table_stack [expr {$first_stack + (floor(($id_table_centre - $first_stack) / $stack_pitch) + 0.5) * $stack_pitch}]
set table_stack_offset [expr {fmod([lindex $slice_columns 0] + $table_stack - [$core xMin] / double($dbu), $column_step)}]

# block grid
# M1/M2 rails and M5/M6 straps feed the cells in the band and the edge strips, as inside a slice.
# M7 straps cross everything and stack onto the slices' M6 pins, with one more pair over each
# slice's ID table. M8 and M9 carry VDD and VSS from the bumps, M8 each net every 6 um at the
# layer's largest width and M9 every 10 um.
define_pdn_grid -name block -voltage_domains CORE
add_pdn_stripe -grid block -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid block -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid block -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $m5_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid block -layer M7 -width $stack_width -spacing $stack_spacing -pitch $stack_pitch -offset $stack_offset -nets {VDD VSS}
add_pdn_stripe -grid block -layer M7 -width $stack_width -spacing $stack_spacing -pitch $column_step -offset $table_stack_offset -nets {VDD VSS}
add_pdn_stripe -grid block -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $mesh_offset_y -nets {VDD VSS}
add_pdn_stripe -grid block -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $mesh_offset_x -nets {VDD VSS}
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# Vias between M6 and M7 straps are spaced out, as the kit's via spacing rule on V6 asks.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# slices
# Their supply pins are the M6 straps, which the M7 straps above reach directly.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rtr_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# tag banks
# Each bank draws about 10 mW through its M4 rails. Dense M5 straps land on every rail, the block's
# M6 straps pass over, and M7 straps every 2.7 um take the current up to the M8 mesh.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.456 -pitch $sram_strap_pitch -offset $sram_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.480 -pitch 2.7 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# sensor
# Its M6 rails carry VDDA and VSS, and M7 straps over it take both up. The block's M8 straps above
# pick up VSS.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_sensor \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0 -nets {VDDA VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen

# VDDA stub
# The VDD straps of M8 and M9 over the sensor's centre are cut back 1 um past the sensor, as
# wide M8 and M9 wires need, and their vias there are removed. An M8 strap across the sensor and
# an M9 strap up to the bump take their place, joined by via arrays to the sensor's M7 VDDA straps
# and to each other.
set tech [ord::get_db_tech]
set clearance [expr {round(1.0 * $dbu)}]
set cut_boxes [dict create \
    M8 [list [expr {[$sensor_box xMin] - $clearance}] [$sensor_box yMin] [expr {[$sensor_box xMax] + $clearance}] [$sensor_box yMax]] \
    M9 [list [$sensor_box xMin] [expr {[$sensor_box yMin] - $clearance}] [$sensor_box xMax] [expr {[$sensor_box yMax] + $clearance}]]]
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        dict for {layer cut} $cut_boxes {
            lassign $cut x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    odb::dbSBox_destroy $box
                    break
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set pieces [dict get {M8 {{0 1 x0 3} {x1 1 2 3}} M9 {{0 1 2 y0} {0 y1 2 3}}} $layer]
            set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach piece $pieces {
                set corners [lmap corner $piece { expr {[string is integer $corner] ? [lindex $edges $corner] : [set $corner]} }]
                lassign $corners px0 py0 px1 py1
                if {$px1 > $px0 && $py1 > $py0} {
                    odb::dbSBox_create $wire [$box getTechLayer] $px0 $py0 $px1 $py1 STRIPE
                }
            }
            odb::dbSBox_destroy $box
            break
        }
    }
}

proc via_array {wire via box pitch} {
    global dbu
    lassign $box x0 y0 x1 y1
    set step [expr {round($pitch * $dbu)}]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
            odb::dbSBox_create $wire $via $x $y STRIPE
        }
    }
}
set vdda [$block findNet VDDA]
set stub [odb::dbSWire_create $vdda ROUTED]
set half [expr {round(0.7 * $dbu)}]
set centre_x [$sensor_box xCenter]
set centre_y [$sensor_box yCenter]
set m8_box [list [$sensor_box xMin] [expr {$centre_y - $half}] [$sensor_box xMax] [expr {$centre_y + $half}]]
set m9_box [list [expr {$centre_x - $half}] [$sensor_box yMin] [expr {$centre_x + $half}] [$sensor_box yMax]]
odb::dbSBox_create $stub [$tech findLayer M8] {*}$m8_box STRIPE
odb::dbSBox_create $stub [$tech findLayer M9] {*}$m9_box STRIPE
foreach wire [$vdda getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        via_array $stub [$tech findVia VIA78] [list [$box xMin] [lindex $m8_box 1] [$box xMax] [lindex $m8_box 3]] 0.16
    }
}
via_array $stub [$tech findVia VIA89] [list {*}[lrange $m9_box 0 0] [lindex $m8_box 1] [lindex $m9_box 2] [lindex $m8_box 3]] 0.16

# bumps
# VDD and VSS bumps each lie on a 40 um grid, the two grids offset by 20 um in x and y, with the VDDA
# bump over the sensor's centre in place of a VDD bump. Each bump's pad is taken as 20 um square,
# and it feeds every M9 strap of its net that lies wholly under it, at points one strap width
# apart. The points are written for the sign-off configuration's power sources.
proc strap_centres {net layer} {
    set centres {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend centres [list [$box xCenter] [$box yMin] [$box yMax] [$box getDX]]
            }
        }
    }
    return $centres
}
proc pad_points {net x y pad} {
    set points {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set width [$box getDX]
            if {abs([$box xCenter] - $x) + $width / 2 > $pad / 2} {
                continue
            }
            set low [expr {max($y - $pad / 2, [$box yMin]) + $width / 2}]
            set high [expr {min($y + $pad / 2, [$box yMax]) - $width / 2}]
            for {set point $low} {$point <= $high} {incr point $width} {
                lappend points [list M9 [$box xCenter] $point]
            }
        }
    }
    return $points
}
set die [$block getDieArea]
set bump_pad [expr {round(20.0 * $dbu)}]
set points [dict create VDD {} VSS {} VDDA [pad_points VDDA $centre_x $centre_y $bump_pad]]
set bump [expr {round(20.0 * $dbu)}]
set first_x [expr {$centre_x - (($centre_x - [$die xMin]) / $bump) * $bump}]
set first_y [expr {$centre_y - (($centre_y - [$die yMin]) / $bump) * $bump}]
for {set x $first_x} {$x < [$die xMax]} {incr x $bump} {
    for {set y $first_y} {$y < [$die yMax]} {incr y $bump} {
        set column [expr {($x - $centre_x) / $bump}]
        set row [expr {($y - $centre_y) / $bump}]
        if {($column + $row) % 2 != 0 || ($column == 0 && $row == 0)} {
            continue
        }
        set net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
        dict set points $net [concat [dict get $points $net] [pad_points $net $x $y $bump_pad]]
    }
}
set channel [open $build/power_sources.toml w]
puts $channel "# Bump feed points of the block, written by the power grid stage"
puts $channel "\[power\]"
dict for {net list} $points {
    set entries [lmap point $list {
        lassign $point layer x y
        format {["%s", %.3f, %.3f]} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    puts $channel "sources.$net = \[[join $entries {, }]\]"
}
close $channel

# slice feed points
# A slice's own IR run is fed where the block's M7 VDD and VSS straps stack onto its M6 pins,
# given in the slice's frame. Only straps that cross the slice and land wholly on a pin count.
set slice [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == rtr_slice"] 0]]]
set slice_box [$slice getBBox]
set slice_points [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    set pins {}
    foreach mpin [[[$slice getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                lappend pins [list [$shape xMin] [$shape xMax] [$shape yCenter]]
            }
        }
    }
    foreach strap [strap_centres $net M7] {
        lassign $strap x low high width
        if {$high <= [$slice_box yMin] || $low >= [$slice_box yMax]} {
            continue
        }
        set local [expr {$x - [$slice_box xMin]}]
        foreach pin $pins {
            lassign $pin pin_low pin_high y
            if {$local - $width / 2 >= $pin_low && $local + $width / 2 <= $pin_high} {
                dict lappend slice_points $net [format {["M6", %.3f, %.3f]} [expr {$local / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
}
set channel [open build/rtr_slice/power_sources.toml w]
puts $channel "# Feed points of the slice where the block's M7 straps stack onto its M6 pins"
puts $channel "\[power\]"
dict for {net list} $slice_points {
    puts $channel "sources.$net = \[[join $list {, }]\]"
}
close $channel

save_stage 3_pdn
