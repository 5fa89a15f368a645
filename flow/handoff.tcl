# Hand-off views of ppmd at one corner

set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count 8
set corner $::env(CORNER)
set views $::env(HANDOFF)
file mkdir $views

# Read the cells at this corner alone. With several corners loaded, every timing model would get the
# slow corner's clock-to-output.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT)

# Extract as sign-off does: the kit's rules for the corner, and its via resistances, which the
# rules leave out
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set tech [ord::get_db_tech]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $views/ppmd_$corner.spef
read_spef $views/ppmd_$corner.spef

# Read the functional constraints without their port drivers. write_timing_model would count the
# clock port's driver into every arc.
set sdc [file dirname $views]/handoff_model.sdc
set source [open $::env(SDC_FUNC)]
set copy [open $sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing model, and the abstract once
write_timing_model -library_name ppmd_$corner -cell_name ppmd $views/ppmd_$corner.lib
if {$::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/ppmd.lef

    # Open the keep-out in the obstructions. The abstract blocks the whole outline on every layer,
    # and the chip places its PLL in that corner.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        error "handoff: no keep-out blockage at the northeast corner"
    }
    set um [lmap value [list [$die xMax] [$die yMax] [$keepout xMin] [$keepout yMin]] {
        string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
    }]
    lassign $um width height keepout_x keepout_y
    set handle [open $views/ppmd.lef]
    set text [read $handle]
    close $handle
    set whole "RECT  0 0 $width $height ;"
    set opened [regsub -all -- [string map {. \\.} $whole] $text \
        "RECT  0 0 $width $keepout_y ;\n     RECT  0 $keepout_y $keepout_x $height ;" text]
    if {$opened == 0} {
        error "handoff: no obstruction of the whole outline in the abstract"
    }
    set handle [open $views/ppmd.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff: keep-out opened in $opened obstructions of the abstract"
}
puts "handoff: views of $corner written to $views"
