# Detailed route of an ECO round (flow/eco.tcl), in a session of its own

source flow/load.tcl
source flow/antenna.tcl
source flow/reroute.tcl
source flow/route_retry.tcl
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "eco"}]

# Route the changes, then repair the antennas that the new routes broke
set route_options [list -verbose 1 -output_drc $reports/${label}_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20]
detailed_route {*}$route_options
reroute_markers $reports/${label}_route_drc.rpt $route_options $label
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas_open sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
    reroute_markers $reports/${label}_route_drc.rpt $route_options $label
}
check_antennas -report_file $reports/${label}_antennas.rpt
set antennas [ant::antenna_violation_count]
set violations [drt::detailed_route_num_drvs]
check_placement -verbose
write_db $::env(OUTPUT)
puts "eco: $violations routing violations, $antennas antenna violations"
