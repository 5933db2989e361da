# Checks of a placed level in one mode: constraints, macros and supply connections

foreach setting {PLACED_LEVEL SIGNOFF_MODE} {
    if {![info exists ::env($setting)]} {
        error "$setting is not set"
    }
}
set design $::env(PLACED_LEVEL)
source [file join [file dirname [info script]] settings.tcl]

set placed_db $build/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
    set placed_db $::env(PLACED_DB)
}
set sdc constraints/$design.sdc
if {[info exists ::env(PLACED_SDC)]} {
    set sdc $::env(PLACED_SDC)
}
set reports build/check-placed/$design/$::env(SIGNOFF_MODE)
if {[info exists ::env(PLACED_REPORTS)]} {
    set reports $::env(PLACED_REPORTS)
}
file mkdir $reports
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

set problems {}
set kinds [dict create sdc 0 timing 0 macro 0 supply 0]
proc problem {kind text} {
    lappend ::problems "FAIL $kind: $text"
    dict incr ::kinds $kind
    puts "FAIL $kind: $text"
}

read_libraries
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# constraints
# The timer only warns about a query that matches nothing and then drops the constraint, so every
# warning printed while the SDC is read counts here.
set sdc_messages ""
set sdc_read [expr {![catch {with_output_to_variable sdc_messages { read_sdc $sdc }} error]}]
if {!$sdc_read} {
    problem sdc "reading $sdc stopped: $error"
}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        problem sdc $line
    }
}

# unconstrained endpoints and other gaps
# Plain OpenSTA passes no clock through a clock gate whose SE is held at 1, and so lists every gated
# register as unconstrained in shift mode. The router does pass it, so both modes are held to a
# clean check_setup. Run elsewhere, the shift check fails rather than passes.
set setup_report ""
if {!$sdc_read} {
    problem timing "not checked, because the SDC stopped"
} elseif {[catch {with_output_to_variable setup_report { check_setup -verbose }} error]} {
    problem timing "check_setup stopped: $error"
}
set gaps {}
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*?)\.?$} $line -> header]} {
        lappend gaps $header {}
    } elseif {[regexp {^\s+(\S.*)$} $line -> item] && [llength $gaps]} {
        lset gaps end [concat [lindex $gaps end] [list $item]]
    }
}
foreach {header items} $gaps {
    regsub {^There (are|is) \d+ } $header {} gap
    if {![llength $items]} {
        problem timing $header
    }
    foreach item $items {
        problem timing "$gap: $item"
    }
}

# macros
set core [$block getCoreArea]
set mfg_grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Tracks of a layer, as sorted coordinates across its direction
proc tracks {layer} {
    global block tracks_of
    set name [$layer getName]
    if {![info exists tracks_of($name)]} {
        set tracks_of($name) {}
        set grid [$block findTrackGrid $layer]
        if {$grid ne "NULL"} {
            set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
            set tracks_of($name) [lsort -integer -unique $coordinates]
        }
    }
    return $tracks_of($name)
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        problem macro "$name is not placed"
        continue
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 R180 MX MY}} {
        problem macro "$name is placed $orientation, not R0, R180, MX or MY"
    }

    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        problem macro [format "%s (%s %s) (%s %s) is not inside the core (%s %s) (%s %s)" $name \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
            [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    }

    # grid
    lassign [$inst getLocation] x y
    if {$x % $mfg_grid || $y % $mfg_grid} {
        problem macro "$name at ([microns $x] [microns $y]) is off the manufacturing grid"
    }
    set pins 0
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set geometries [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        if {![llength $geometries]} {
            continue
        }
        set layer [[lindex $geometries 0] getTechLayer]
        # A wire of the layer's width must fit in the pin along some track.
        set pin_box [$iterm getBBox]
        set half [expr {[$layer getWidth] / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [list [$pin_box yMin] [$pin_box yMax]] low high
        } else {
            lassign [list [$pin_box xMin] [$pin_box xMax]] low high
        }
        set tracks [tracks $layer]
        set below [lsearch -sorted -integer -bisect $tracks [expr {$high - $half}]]
        incr pins
        if {$below < 0 || [lindex $tracks $below] < $low + $half} {
            lappend off_track "[[$iterm getMTerm] getName] ([$layer getName] at [microns $low] to [microns $high])"
        }
    }
    if {[llength $off_track]} {
        problem macro "$name has [llength $off_track] of $pins signal pins off their layer's tracks, first [lindex $off_track 0]"
    }
}

# overlaps
foreach a $macros {
    foreach b $macros {
        if {[$a getId] < [$b getId] && [$a isPlaced] && [$b isPlaced] && [overlap [$a getBBox] [$b getBBox]]} {
            problem macro [join [lsort [list [$a getName] [$b getName]]] " overlaps "]
        }
    }
}
foreach inst $macros {
    if {![$inst isPlaced]} {
        continue
    }
    set covered {}
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlap [$inst getBBox] [$cell getBBox]]} {
            lappend covered [$cell getName]
        }
    }
    if {[llength $covered]} {
        problem macro "[$inst getName] overlaps [llength $covered] cells, first [lindex $covered 0]"
    }
}

# supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            problem supply "$pin is on no net"
        } elseif {[$net getSigType] ne $type} {
            problem supply "$pin ([string tolower $type]) is on [$net getName], a [string tolower [$net getSigType]] net"
        }
    }
}

# supply nets
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {![llength $supply_nets]} {
    problem supply "$design has no power or ground net"
}
foreach net $supply_nets {
    set name [$net getName]
    set faults $reports/grid_$name.rpt
    file delete $faults
    if {![catch {check_power_grid -net $name -error_file $faults} connected] && $connected} {
        continue
    }
    set listed 0
    if {[file exists $faults]} {
        set channel [open $faults]
        foreach line [split [read $channel] \n] {
            if {[regexp {violation type: (.*)} $line -> fault]} {
                set source ""
            } elseif {[regexp {srcs: inst:(\S+)} $line -> instance]} {
                set source " $instance"
            } elseif {[regexp {bbox = (.*)} $line -> where]} {
                problem supply "$name: [string tolower $fault]$source at $where"
                incr listed
            }
        }
        close $channel
    }
    if {!$listed} {
        problem supply "$name: check_power_grid failed: $connected"
    }
}

# verdict
set channel [open $reports/check_placed.rpt w]
if {[llength $problems]} {
    puts $channel [join $problems \n]
    set counts [lmap {kind count} $kinds { string cat "$kind $count" }]
    set verdict "placed checks failed: [llength $problems] problem[expr {[llength $problems] > 1 ? "s" : ""}]\
        ([join $counts {, }]) in $design, $::SIGNOFF_MODE mode"
} else {
    set verdict "placed checks passed"
}
puts $channel $verdict
close $channel
puts $verdict
if {[llength $problems]} {
    exit 1
}
