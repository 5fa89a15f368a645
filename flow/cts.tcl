# Clock tree of ppmd

source flow/load.tcl
source flow/stage_report.tcl
load_design $::env(INPUT)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Give each tied pin a tie cell of its own. One conb_1 drives SRAM pins and output buffers across the
# die otherwise, with slews of several nanoseconds.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Take the SRAM clock pins off their nets. The tree builder would give the macros a tree of their
# own, clocked well ahead of the flops, so they join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^clk\d$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins held apart"

# Build the trees of clk and aclk. The tree builder hangs the clock gates on a tree of their own and
# balances the gated branches against it; groups of four gates within 150 um keep that tree short.
# Characterized up to its default load, it drives 0.5 pF of branch wire with slews of up to 0.8 ns
# at the slow corner, so the load is capped at 0.2 pF (the units here are seconds and farads).
# The tree's nets keep the default wire rule: with the builder's double-spacing rule the global
# router's antenna repair stopped on a heap underflow (GRT-0183) in the trial route.
configure_cts_characterization -max_slew 0.3e-9 -max_cap 0.2e-12
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 80 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 150 -repair_clock_nets -apply_ndr none

# Drive each tree from a strong buffer at its port, with repeaters every 400 um on the way to the
# root. The port's own driver would meet the long wire to the root with a slew of about 0.8 ns at
# the slow corner, and every buffer below would pass that on. The tree builder skips a net that
# already holds a clock buffer, so this follows the tree.
set dbu [$block getDbUnitsPerMicron]
foreach clock {clk aclk} {
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] ok port_x port_y
    set start [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 5.0}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $clock] -location $start \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port

    # Find the middle of the loads that the port buffer drives
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    set loads {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set end_x 0.0
    set end_y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        set end_x [expr {$end_x + double($x) / $dbu / [llength $loads]}]
        set end_y [expr {$end_y + double($y) / $dbu / [llength $loads]}]
    }
    lassign $start start_x start_y
    set repeaters [expr {int((abs($end_x - $start_x) + abs($end_y - $start_y)) / 400.0)}]

    # Insert the repeaters from the loads back towards the port
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set pins {}
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
            -location [list [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]] \
            -buffer_name ${clock}_repeater_$index -net_name ${clock}_repeated_$index
    }
    puts "cts: $clock driven from its port through $repeaters repeaters"
}

# Return the nets of a tree from its root down through buffers, stopping at clock gates
proc tree_nets {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {__clkbuf_\d+$} $master]} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# Give each SRAM clock pin a leaf buffer of its own beside the pin, fed from the net that feeds the
# leaf buffer of the nearest flop that its clock reaches ungated, so that it has the flops' depth
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach {iterm root} $macro_clock_pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    set best_distance inf
    foreach net [tree_nets [$block findNet $root]] {
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [regexp {__(clkbuf|sdlclkp)_\d+$} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s, %.1f um from its nearest flop" $name [$parent getName] \
        [expr {$best_distance / double($dbu)}]]
}
global_connect

# Return the pins of the clock nets whose slew at the slow corner is over the limit, by net and kind:
# 0.45 ns at the tree's own cells, and 0.2 ns at a register's clock pin (about 0.15 ns at the
# typical corner)
proc slow_clock_pins {} {
    estimate_parasitics -placement
    set found [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set kind [expr {[regexp {__(clkbuf|clkinv|clkdlybuf4s50|bufinv|sdlclkp)_\d+$} [[[$iterm getInst] getMaster] getName]] ? "tree" : "register"}]
        if {[get_property $pin slew_max] > ($kind eq "tree" ? 0.45 : 0.2)} {
            dict lappend found [list [[$iterm getNet] getName] $kind] $pin
        }
    }
    return $found
}

# Split the loads of a clock net in two halves along its longer side, and give one half a copy of the
# net's driver beside it, fed from the same net, so that the depth of the tree is kept
proc split_clock_net {net} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        puts "cts: [$net getName] has no clock buffer to copy"
        return
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $iterm $x $y]
        }
    }
    set box [$net getTermBBox]
    set loads [lsort -integer -index [expr {[$box dx] >= [$box dy] ? 1 : 2}] $loads]
    set name clock_split_[incr ::clock_splits]
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    $copy setLocation {*}[[$driver getInst] getLocation]
    $copy setPlacementStatus PLACED
}

# Split the tree's nets that are over the limit. The tree builder leaves a few upper branches that
# drive 0.3 pF or more from one buffer.
for {set round 1} {$round <= 2} {incr round} {
    set count 0
    dict for {key pins} [slow_clock_pins] {
        lassign $key name kind
        if {$kind eq "tree"} {
            split_clock_net [$block findNet $name]
            incr count
        }
    }
    puts "cts: $count branches of the tree split in round $round"
}

# Move each register clock pin that is still over the limit to the leaf net of the nearest ungated
# flop of its own clock's tree. These are mostly spare flops, which the tree builder groups over several
# hundred microns. A buffer of their own, as before, clocked them 0.25 ns after their neighbours at
# the slow corner, and their scan inputs then took 191 hold buffers.
set leaf_flops {}
set tree_of [dict create]
foreach clock {clk aclk} {
    foreach net [tree_nets [$block findNet $clock]] {
        dict set tree_of [$net getName] $clock
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
                lassign [$sink getAvgXY] ok x y
                lappend leaf_flops [list $net $x $y $clock]
            }
        }
    }
}
set moved 0
set count 0
set emptied {}
set alone {}
dict for {key pins} [slow_clock_pins] {
    lassign $key name kind
    if {$kind ne "register"} {
        continue
    }
    set old [$block findNet $name]
    # A pin moves only within its own clock's ungated tree, so that no flop changes clock
    set own_clock [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : ""}]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set best ""
        set best_distance [expr {60 * $dbu}]
        foreach flop $leaf_flops {
            lassign $flop net x y clock
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$clock eq $own_clock && $net ne $old && $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        } else {
            lappend alone [list $pin $pin_x $pin_y]
        }
    }
    lappend emptied $old
}

# Remove the leaf buffers that the moves left without a load
set removed 0
foreach net [lsort -unique $emptied] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads == 0 && $driver ne "NULL" && [regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "cts: $moved clock pins moved to a neighbour's leaf net, $removed leaf buffers left empty and removed"

# Give the pins with no such neighbour a buffer of their own beside them. These buffers hang on upper
# branches of the tree, far from their drivers. A clkbuf_2 there (0.213 um2 of gate) broke the antenna
# ratio after detailed routing on the lattice pool's base, and the repair's reroute then took its
# clock net onto met1 and met2 (0.69 ns of slew at ss); clkbuf_8 has twice the gate area.
estimate_parasitics -placement
foreach entry $alone {
    lassign $entry pin pin_x pin_y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pin \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clock_pin_buffer_[incr count] -net_name clock_pin_$count
}
puts "cts: $count clock pins given a buffer of their own"
global_connect
set left [slow_clock_pins]
puts "cts: [llength [concat {*}[dict values $left]]] clock pins left over these limits"

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Propagate the clocks through the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take delay stages off the root of the ungated register tree while its flops are clocked after the
# mean of clk at the slow corner by more than the next stage's own delay, so that the tree ends late
# by less than a stage and never early. The tree builder balances it against the gated branches
# coarsely: 0.53 ns late at the slow corner and 0.27 ns at the fast one, the ungated flops took most
# of the 536 hold buffers, 201 of them on spare flops' scan inputs. After routing, the ungated tree's
# flops arrive about 0.4 ns earlier against the mean than these placement estimates say (the gated
# branches' longer wires gain more delay), and the port registers are ungated: in the seventh release
# run a third stage of 0.41 ns came off at 0.21 ns late (the rule then was 0.2 ns), and the port
# registers arrived up to 0.61 ns before the mean on sign-off's parasitics, over the 0.5 ns bar.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_register_arrival {root} {
    set total 0.0
    set count 0
    foreach net [tree_nets $root] {
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
                set total [expr {$total + [get_property [sta::find_pin [[$sink getInst] getName]/CLK] arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}
set register_root [$block findNet clk_regs]
set trimmed 0
while {$register_root ne "NULL"} {
    set late [expr {[mean_register_arrival $register_root] - [mean_clock_arrival clk ss_100C_1v60]}]
    puts [format "cts: ungated register tree %.3f ns after the mean of clk at ss_100C_1v60, %d delay stages taken off" $late $trimmed]
    set stage [[[[[$register_root getFirstOutput] getInst] findITerm A] getNet] getFirstOutput]
    if {$stage eq "NULL" || ![string match delaybuf_* [[$stage getInst] getName]]} {
        break
    }
    set buffer [$stage getInst]
    set delay [expr {[get_property [sta::find_pin [$buffer getName]/X] arrival_max_rise]
                     - [get_property [sta::find_pin [$buffer getName]/A] arrival_max_rise]}]
    if {$late < $delay} {
        puts [format "cts: the next stage, %s, takes %.3f ns: kept" [$buffer getName] $delay]
        break
    }
    set feed [[$buffer findITerm A] getNet]
    set fed [[$buffer findITerm X] getNet]
    foreach iterm [$fed getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $fed
    incr trimmed
    estimate_parasitics -placement
}

# Delay aclk ahead of its tree's root buffer to the mean arrival of clk. Paths between the two are
# timed as synchronous, and the small tree would otherwise clock the register file about 2 ns ahead
# of the core.
set corner ss_100C_1v60
set root [[lindex [[[$block findBTerm aclk] getNet] getITerms] 0] getInst]
foreach iterm [[[$root findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
set location [lmap value [$root getLocation] {expr {double($value) / $dbu}}]
for {set stage 0} {$stage < 16} {incr stage} {
    set gap [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
    puts [format "cts: aclk %.3f ns ahead of clk at %s after %d delay stages" $gap $corner $stage]
    if {$gap < 0.15} {
        break
    }
    # Use a clock delay cell for the coarse steps and a plain clock buffer for the last
    set cell [expr {$gap > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] \
        -location $location -buffer_name aclk_delay_$stage -net_name aclk_delay_$stage
    # Legalize at once, since the next step is measured on the wires that legalization gives
    detailed_placement
    estimate_parasitics -placement
}

# Read the constraints again, so that the port budgets count from the built tree. Reading them
# here, after the tree is complete, also lets the repair see the delayed aclk.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk aclk} {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        puts [format "cts: mean arrival of %s at %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
report_clock_skew -scenes ss_100C_1v60
report_stage 8_cts_tree [file dirname $::env(OUTPUT)]/reports

# Repair setup at the slow corner, then hold at the fast one, with both corners loaded
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT)
estimate_parasitics -placement
report_stage 8_cts [file dirname $::env(OUTPUT)]/reports
