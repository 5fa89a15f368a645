# Global placement of ppmd

source flow/load.tcl
load_design $::env(INPUT)

# Keep repair to the plain cells, and signals on met1 to met4
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]
set_routing_layers -signal met1-met4 -clock met3-met4

# Pad tie cells, since conb_1 beside some cells breaks the poly rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give each constant input its own tie cell, since synthesis leaves one for the whole design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Place once for wirelength alone, to learn where the flops sit
global_placement -density $::env(PLACE_DENSITY)

# Split the scan enable into one buffer for each 200 um square of the flops it reaches. Left as one
# net of 9,000 pins, it is estimated again after every resized flop and stalls repair.
set groups [dict create]
foreach pin [get_pins -of_objects [get_nets scan_en]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    # pin_location gives meters
    lassign [sta::pin_location $pin] x y
    dict lappend groups [list [expr {int($x * 1e6 / 200)}] [expr {int($y * 1e6 / 200)}]] $pin
}
set trees 0
dict for {key pins} $groups {
    if {[llength $pins] < 8} {
        continue
    }
    incr trees
    lassign $key column row
    set location [list [expr {($column + 0.5) * 200}] [expr {($row + 0.5) * 200}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net scan_en -load_pins $pins -location $location \
        -buffer_name scan_en_tree
}
puts "global_place: scan_en split over $trees buffers"

# Move each SRAM's read capture flops beside its read port, under the pin of their bit, in the
# rows just beyond the halo. The read data leave the macro after the falling clock edge, so only
# this wire has half a cycle, while the flop's own fanout has a whole one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {20 * $dbu}]
set capture_flops {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set rows_up [expr {([$box yMax] + $halo - $core_y + $row_height - 1) / $row_height}]
        set first_row [expr {$core_y + $rows_up * $row_height}]
        set step $row_height
    } else {
        set rows_up [expr {([$box yMin] - $halo - $core_y) / $row_height - 1}]
        set first_row [expr {$core_y + $rows_up * $row_height}]
        set step [expr {-$row_height}]
    }
    set count 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        # Keep repair off the read data net. With a capacitance margin it rebuffered some of them
        # away from the flop beside the pin, and left the SRAM output with twice its load limit.
        $net setDoNotTouch 1
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "D"} {
                continue
            }
            set flop [$load getInst]
            set x [expr {[[$iterm getBBox] xCenter] - [[$flop getMaster] getWidth] / 2}]
            $flop setLocation $x [expr {$first_row + ($count % 3) * $step}]
            $flop setPlacementStatus FIRM
            lappend capture_flops $flop
            incr count
        }
    }
    puts "global_place: $count read capture flops of [lindex [split [$macro getName] .] 0] beside its read port"
}

# Place again from there for timing, and for routability where global routing shows congestion.
# The capture flops stay fixed here and are released for repair and legalization.
global_placement -skip_initial_place -timing_driven {*}$::env(GPL_ROUTABILITY) -density $::env(PLACE_DENSITY)
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# Buffer each SRAM input just beyond the halo, beside its pin. Write data and addresses of port 0
# reach pins that face the die edge, around the macro, and without a repeater at the pin such wires
# came out of routing over the slew limit and loaded with up to 114 antenna diodes. The short net to
# the pin is kept from rebuffering, so that repair keeps the repeater there.
set pin_buffers 0
set margin [expr {$halo + 3 * $dbu}]
set core [$block getCoreArea]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        dict set sta_pins [get_property $pin lib_pin_name] $pin
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match clk* $pin_name]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [$pin_box xCenter]
        set y [$pin_box yCenter]
        if {$y - [$box yMin] < 2 * $dbu} {
            set y [expr {[$box yMin] - $margin}]
        } elseif {[$box yMax] - $y < 2 * $dbu} {
            set y [expr {[$box yMax] + $margin}]
        } elseif {$x - [$box xMin] < 2 * $dbu} {
            set x [expr {[$box xMin] - $margin}]
        } else {
            set x [expr {[$box xMax] + $margin}]
        }
        set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 4 * $dbu)}]
        set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - 4 * $dbu)}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [dict get $sta_pins $pin_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_input_buffer_$pin_buffers -net_name sram_input_$pin_buffers
        [$iterm getNet] setDoNotTouch 1
        incr pin_buffers
    }
}
puts "global_place: $pin_buffers SRAM inputs buffered beside their pins"

# Buffer the ports
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Repair slew, capacitance and fanout, then setup. Repeaters go at most 600 um apart, since at the
# slow corner a buf_12 over 1.1 mm of routed wire missed the 0.5 ns slew limit.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600
repair_timing -setup -repair_tns 100

# Connect the supplies of every new cell
global_connect

# Report
report_design_area
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
