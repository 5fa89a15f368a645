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
    return -options $options $message
}
