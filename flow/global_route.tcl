# Global route of ppmd

source flow/load.tcl
source flow/antenna.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# Route signals on met1 to met4, since met5 carries only the grid
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave part of each layer's tracks to the detailed router. The adjustments are set here and not
# before placement, because the placer reads them too and would pack the rest of the core.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and stop on any overflow
tee -variable messages [list global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/congestion.rpt]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
    error "global_route: no congestion table in its report"
}
puts "global_route: overflow $overflow"

# Repair slew and capacitance on the routed estimates, then legalize and reroute what moved. The
# margins cover what the detailed routes add over the estimate: extracted wire capacitance came out
# up to 26% above it on straight nets, and detours and late diodes add more.
estimate_parasitics -global_routing
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Repair setup and hold on the routed estimates
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Protect gates on long nets with diodes, the SRAM inputs too
repair_antennas_open sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Repair again what the antenna repair and the last reroute changed. Nets at the crowded west edge
# can come back from them with detours of 2 mm.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.rpt
set antennas [ant::antenna_violation_count]

write_db $::env(OUTPUT)
estimate_parasitics -global_routing
report_stage 9_groute $reports
puts "global_route: overflow $overflow after the first route, $antennas antenna violations left"
