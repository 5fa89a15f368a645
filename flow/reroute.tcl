# Marker reroute

# Reroute the nets of the markers that the router leaves, from their global routes. Its last
# iterations keep such markers where a pin sits tight against a rail or a neighbour.
proc reroute_markers {report options stage} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
        set nets [dict create]
        set handle [open $report]
        foreach source [regexp -all -inline {net:\S+} [read $handle]] {
            set name [string range $source 4 end]
            if {$name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
        close $handle
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "$stage: round $round, [dict size $nets] nets of [drt::detailed_route_num_drvs] markers routed again"
        detailed_route {*}$options
    }
}
