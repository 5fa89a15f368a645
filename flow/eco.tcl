# ECO round on the routed ppmd, in the mode whose constraints SDC_FUNC names

source flow/load.tcl
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
# Reports of the functional pass are eco_*, those of the shift pass eco_shift_*
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "eco"}]

# Time on the parasitics extracted from the routed database
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $::env(PARASITICS)/$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical_before.rpt
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Note each cell's master and place and each net's pins, then lock the cells, so that only new and
# resized cells move
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set cells_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Buffer the SRAM inputs whose nets break an antenna rule. The macro views give each input a small
# gate area, so a long met4 wire into the pin stays over the limit even with diodes; a buffer beside
# the macro leaves that wire on the buffer's larger gate.
check_antennas -report_file $reports/${label}_antennas_before.rpt
set handle [open $reports/${label}_antennas_before.rpt]
set antenna_nets [dict create]
foreach {match name} [regexp -all -inline -line {^Net:\s+(\S+)} [read $handle]] {
    dict set antenna_nets $name 1
}
close $handle
set buffered 0
foreach name [dict keys $antenna_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
            continue
        }
        # Place the buffer just outside the 20 um halo, across the macro edge nearest the pin
        set dbu [$block getDbUnitsPerMicron]
        lassign [$iterm getAvgXY] ok x y
        set box [$inst getBBox]
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set reach [expr {22 * $dbu}]
        switch $side {
            0 { set x [expr {[$box xMin] - $reach}] }
            1 { set x [expr {[$box xMax] + $reach}] }
            2 { set y [expr {[$box yMin] - $reach}] }
            3 { set y [expr {[$box yMax] + $reach}] }
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        incr buffered
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_macro_buffer_$buffered -net_name eco_macro_pin_$buffered
    }
}
puts "eco: $buffered SRAM inputs buffered for antennas"

# Note the SRAM outputs over their capacitance limit. Their nets are routed again below, since the
# global route of a read data net can detour 200 um around the crowded pins under the macro.
set handle [open $reports/${label}_electrical_before.rpt]
set overloaded [dict create]
set section ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^max (\w+)} $line -> section]} {
        continue
    }
    if {$section eq "capacitance" && [regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set net [[$inst findITerm $pin] getNet]
            dict set overloaded [$net getName] $net
        }
    }
}
close $handle
# The checker above held some SRAM output pins to a limit looser than their Liberty bus's
# max_capacitance, which sign-off applies: in the ninth release run u_post2.u_macro/dout1[2] carried
# 28.47 fF here and at sign-off against 27.56 fF, and was not listed. Each SRAM output's net is also
# measured at the slow corner against the smallest max_capacitance of its macro's output buses.
set output_limits [dict create]
foreach lib $::env(MACRO_LIBS) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
        error "eco: no cell in $lib"
    }
    set limit ""
    foreach {-> value} [regexp -all -inline {direction\s*:\s*output\s*;\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    if {$limit eq ""} {
        error "eco: no max_capacitance on an output bus of $cell in $lib"
    }
    dict set output_limits $cell $limit
}
set scene [sta::find_scene ss_100C_1v60]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![dict exists $output_limits $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $overloaded [$net getName]]} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set load [expr {[sta::Net_capacitance [$pin net] $scene max] * 1e12}]
        if {$load > [dict get $output_limits $master]} {
            puts [format "eco: %s/%s drives %.2f fF, over its bus's %.2f fF" [$inst getName] \
                [[$iterm getMTerm] getName] [expr {$load * 1e3}] [expr {[dict get $output_limits $master] * 1e3}]]
            dict set overloaded [$net getName] $net
        }
    }
}

# Repair hold, and slew where the stage's settings ask for it, inside an incremental global route,
# so that the nets the repair creates are routed and timed on their routes. Setup repair is left
# out, since the routed database meets setup with a margin.
global_route -start_incremental
dict for {name net} $overloaded {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    $net setDoNotTouch $kept
}
puts "eco: [dict size $overloaded] SRAM output nets over their capacitance limit routed again"
if {$::env(REPAIR_DESIGN_ARGS) ne ""} {
    repair_design {*}$::env(REPAIR_DESIGN_ARGS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# A cell that repair resized keeps its row: it takes its new width from the free sites beside it,
# sliding left where the right side is short. Where those sites are too few, the resize is undone.
# Released for legalization instead, a resized a22oi moved 35 um to the next free place in a full
# row, and its longer output wire then broke the slew limit that the resize was meant to keep.
proc free_span {inst old_width} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set left ""
    set right ""
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r yMin] == $y0 && [$r xMin] <= $x0 && $x0 < [$r xMax]} {
            set left [$r xMin]
            set right [$r xMax]
        }
    }
    if {$left eq ""} {
        return ""
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![dict exists $::cells_before [$other getName]]} {
            continue
        }
        set b [$other getBBox]
        if {[$b yMin] >= $y1 || [$b yMax] <= $y0} {
            continue
        }
        if {[$b xMax] <= $x0} {
            set left [expr {max($left, [$b xMax])}]
        } elseif {[$b xMin] >= $x0 + $old_width} {
            set right [expr {min($right, [$b xMin])}]
        } else {
            return ""
        }
    }
    return [list $left $right]
}
set db [ord::get_db]
set slew_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $cells_before $name]} {
        continue
    }
    set old [lindex [dict get $cells_before $name] 0]
    set new [[$inst getMaster] getName]
    if {$old eq $new} {
        continue
    }
    set span [free_span $inst [[$db findMaster $old] getWidth]]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {$span ne "" && [lindex $span 1] - [lindex $span 0] >= $width} {
        set x [expr {max([lindex $span 0], min($x, [lindex $span 1] - $width))}]
        # OpenDB moves no LOCKED cell (ODB-0359): unlock it for the move, and lock it again so that
        # the legalization below keeps it where it now fits
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        puts "eco: $name resized to $new in its row, at x [format %.2f [expr {double($x) / [$block getDbUnitsPerMicron]}]] um"
    } else {
        # Undo the resize and buffer the cell's output beside it instead: the weak cell then drives
        # only the short wire to the buffer, which the legalizer places in a free site nearby
        $inst swapMaster [$db findMaster $old]
        set free [expr {$span eq "" ? 0 : [lindex $span 1] - [lindex $span 0]}]
        puts [format "eco: %s resize to %s undone: %.2f um free in its row, %.2f um needed" $name $new \
            [expr {double($free) / [$block getDbUnitsPerMicron]}] [expr {double($width) / [$block getDbUnitsPerMicron]}]]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        set net [expr {$output eq "" ? "" : [get_nets -quiet -of_objects [get_pins -quiet $name/[[$output getMTerm] getName]]]}]
        if {$net eq ""} {
            error "eco: no output net found for $name, whose resize was undone"
        }
        incr slew_buffers
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -net $net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
        puts "eco: $name output buffered by eco_slew_buffer_$slew_buffers instead"
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
set touched [dict merge $touched $overloaded]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"

# Guide each SRAM output over its capacitance limit along the box of its pins. Its read capture flop
# sits 20 to 25 um from the pin, past the halo, but the global route can still leave the pin on met3
# and come back on met1 a hundred um away, since it counts the gcells at the macro edge as full; the
# detailed router finds room there. The guides are the pins' box grown by one gcell on met1 to met4,
# and the pins' own li1 guides.
proc corridor_guides {net} {
    set tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines_x [[[ord::get_db_block] getGCellGrid] getGridX]
    set lines_y [[[ord::get_db_block] getGCellGrid] getGridY]
    set step [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set origin [lindex $lines_x 0]
    set x0 [expr {$origin + (([tcl::mathfunc::min {*}$xs] - $origin) / $step - 1) * $step}]
    set x1 [expr {$origin + (([tcl::mathfunc::max {*}$xs] - $origin) / $step + 2) * $step}]
    set origin [lindex $lines_y 0]
    set y0 [expr {$origin + (([tcl::mathfunc::min {*}$ys] - $origin) / $step - 1) * $step}]
    set y1 [expr {$origin + (([tcl::mathfunc::max {*}$ys] - $origin) / $step + 2) * $step}]
    set kept {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "li1"} {
            set box [$guide getBox]
            lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbGuide_destroy $guide
    }
    foreach item $kept {
        lassign $item layer via a b c d
        odb::dbGuide_create $net $layer $via [odb::new_Rect $a $b $c $d] 0
    }
    set layers {met1 met2 met3 met4}
    foreach name $layers above [lrange $layers 1 end] {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        if {$above ne ""} {
            odb::dbGuide_create $net $layer [$tech findLayer $above] [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
    return [format "%.1f x %.1f um" [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
dict for {name net} $overloaded {
    puts "eco: $name guided over [corridor_guides $net] around its pins"
}

# The routing of the round runs in a session of its own (flow/eco_route.tcl), so that a route stopped
# by a pin without access point can run again on a fresh router
write_db $::env(OUTPUT)
puts [format "eco: setup slack %.3f ns and hold slack %.3f ns before the round" $setup_before $hold_before]
