# Check that every power feed point of the sign-off configuration lies on a strap of its net

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]
read_libraries
read_db $build/6_1_eco.odb

# The feed points are where the block's M7 straps stack onto the slice's M6 pins. They are
# written into the configuration by hand, so a changed grid or outline must show here.
set configuration signoff/$design.toml
if {[info exists ::env(SOURCES_FILE)]} {
    set configuration $::env(SOURCES_FILE)
}
set channel [open $configuration]
set text [read $channel]
close $channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checked 0
set missed {}
foreach {line net points} [regexp -all -inline -line {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $text] {
    set shapes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach {point layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found 0
        foreach shape $shapes {
            lassign $shape on x0 y0 x1 y1
            if {$on eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set found 1
                break
            }
        }
        incr checked
        if {!$found} {
            lappend missed "$net $layer $x $y"
        }
    }
}

if {!$checked} {
    error "no feed points in $configuration"
}
if {[llength $missed]} {
    error "[llength $missed] of $checked feed points lie on no strap of their net: [lrange $missed 0 4]"
}
puts "feed points: all $checked lie on straps of their nets"
