# Detailed route of ppmd

source flow/load.tcl
source flow/antenna.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
if {![grt::have_routes]} {
    error "detail_route: [file tail $::env(INPUT)] holds no global route"
}

# Route signals on met1 to met4. Tie cells keep a free site on either side (npc.2), which the antenna
# repair's diodes must leave them too.
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set route_options [list -verbose 1 -output_drc $reports/route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_options

# Repair antennas left by the routes, and route the diodes in. The repair's own global route can stop
# with GRT-0183 on an untouched net; the diodes placed by then are routed, and the stage goes on
# with the antennas reported below.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    set stopped [catch {repair_antennas_open sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30} message]
    detailed_route {*}$route_options
    if {$stopped} {
        puts "detail_route: antenna repair stopped in round $round: $message"
        break
    }
}

# Reroute the nets of the markers that the router leaves
reroute_markers $reports/route_drc.rpt $route_options detail_route
check_antennas -report_file $reports/route_antennas.rpt
set antennas [ant::antenna_violation_count]
set violations [drt::detailed_route_num_drvs]

check_placement -verbose
write_db $::env(OUTPUT)
report_design_area
puts "detail_route: $violations routing violations, $antennas antenna violations"
