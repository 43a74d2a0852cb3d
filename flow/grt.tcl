# Global route stage: routes on grid cells, repair on their parasitics

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/route_settings.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Routes
# No -allow_congestion: a route that ends with overflow stops the stage.
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $results/reports
tee -file $results/reports/grt_congestion.rpt [list global_route -verbose \
    -congestion_report_file $results/reports/grt_congestion_markers.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Design rules on the global routes, then the routes of the changed nets
# again. Timing is only reported here: the global routes priced the bank's
# clock 26 ps slower than its extracted routes (349 against 323 ps of mean
# insertion at the slow corner), so timing is repaired on the extracted
# routes, in the ECO stage.
global_route -start_incremental
repair_design
detailed_placement
check_placement -verbose
tee -append -file $results/reports/grt_congestion.rpt [list global_route -end_incremental -verbose]

estimate_parasitics -global_routing
write_stage_reports grt
write_db $results/grt.odb
