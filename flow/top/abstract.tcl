# Block abstract for the chip: outline, signal pins, supply straps on M9 and obstructions below them

set design wivenhoe_rtr
source [file join [file dirname [info script]] .. settings.tcl]
read_libraries
read_db $build/6_1_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
proc rect {box} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# write_abstract_lef would list every supply wire of every layer as a pin shape. The chip reaches the
# block's supplies only from its bumps, through the M9 straps, so those alone are the supply pins.
set supply_layer M9
set covered {M1 M2 M3 M4 M5 M6 M7 M8}
set die [$block getDieArea]

set abstract $build/abstract
file mkdir $abstract
set lef [open $abstract/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# signal pins
foreach term [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} [$block getBTerms]] {
    set name [$term getName]
    if {[[$term getNet] isSpecial]} continue
    set use [expr {[$term getSigType] eq "CLOCK" || $name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION [$term getIoType] ;\n    USE $use ;"
    foreach pin [$term getBPins] {
        puts $lef "    PORT"
        foreach box [$pin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        RECT [rect $box] ;"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

# supply pins
set straps 0
foreach {net use} {VDD POWER VSS GROUND VDDA POWER} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $supply_layer ;"
    set count 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            puts $lef "        RECT [rect $box] ;"
            incr count
        }
    }
    if {!$count} {
        error "$net has no strap on $supply_layer"
    }
    puts $lef "    END\n  END $net"
    puts "abstract: $net has $count straps on $supply_layer"
    incr straps $count
}

# Every layer below the supply straps is used over the whole block, so each is covered whole. The
# chip meets a signal pin end-on at the block's edge, as the block meets its slices.
puts $lef "  OBS"
foreach layer $covered {
    puts $lef "    LAYER $layer ;\n      RECT [rect $die] ;"
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "abstract: [microns [$die dx]] x [microns [$die dy]] um, [llength [$block getBTerms]] terminals, $straps supply straps"
