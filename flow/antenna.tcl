# Antenna repair

# Repair antennas with the nets that repair must not rebuffer opened for the diodes, since the
# antenna repair refuses a dont_touch net (ODB-0373)
proc repair_antennas_open {args} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    catch {repair_antennas {*}$args} message options
    foreach net $kept {
        $net setDoNotTouch 1
    }
    clear_tie_padding
    return -options $options $message
}

# The antenna repair checks a new diode against its own padding only, not against that of a fixed
# neighbour, and keeps it where that check passes. A diode can then abut a tie cell (conb_1), whose
# padding of one site on either side keeps npc.2 clear, as two diodes did beside spare_140_tie and an
# SRAM wrapper's tie cell in a detailed route's repair. Each diode within a tie cell's padding is
# legalized again with every other cell held in place, before the router connects it.
proc clear_tie_padding {} {
    set block [ord::get_db_block]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            dict lappend diodes [[$inst getBBox] yMin] $inst
        }
    }
    set crowding {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $diodes [$box yMin]]} {
            continue
        }
        set x0 [expr {[$box xMin] - $site_width}]
        set x1 [expr {[$box xMax] + $site_width}]
        foreach diode [dict get $diodes [$box yMin]] {
            set other [$diode getBBox]
            if {[$other xMax] > $x0 && [$other xMin] < $x1 && [lsearch -exact $crowding $diode] < 0} {
                lappend crowding $diode
            }
        }
    }
    if {[llength $crowding] == 0} {
        return
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set statuses {}
    foreach diode $crowding {
        lappend statuses [$diode getPlacementStatus]
        $diode setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach diode $crowding status $statuses {
        if {$status ne "LOCKED"} {
            $diode setPlacementStatus $status
        }
    }
    puts "antenna: [llength $crowding] diodes within a tie cell's padding placed again: [join [lmap diode $crowding {$diode getName}] {, }]"
}
