# Detailed route stage

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/route_settings.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

file mkdir $results/reports
detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1

# Markers left by the router, and antennas
set markers [router_markers $results/reports/route_drc.rpt]
set antennas [check_antennas -report_file $results/reports/route_antennas.rpt]
set channel [open $results/reports/route_summary.rpt w]
puts $channel "router_markers $markers"
puts $channel "antenna_violations $antennas"
close $channel
puts "route: $markers router markers, $antennas antenna violations"

write_db $results/route.odb
