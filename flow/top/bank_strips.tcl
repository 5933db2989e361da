# Routing obstructions along the tag banks' pin edges

# A bank's pins are 24 nm squares on its edge, 24 nm short of its M4 supply bars, and on the
# upright banks they lie half-way between two M5 tracks. Vias dropped at that edge crowded each
# other and the bars (cut spacing on V4 and V5, end-of-line spacing on M4). M3 and M5 are kept out
# of a strip along each bank's pin edge while routing, so that every pin leaves on its own M4
# track before it turns. The strips must be removed before the database is written.
proc add_bank_strips {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set strip [expr {round(0.15 * [$block getDbUnitsPerMicron])}]
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
            continue
        }
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
        foreach layer {M3 M5} {
            lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$edge - $strip}] [$box yMin] [expr {$edge + $strip}] [$box yMax]]
        }
    }
    return $strips
}

proc remove_bank_strips {strips} {
    foreach obstruction $strips {
        odb::dbObstruction_destroy $obstruction
    }
}
