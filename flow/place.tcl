# Placement stage: first placement, scan stitching, timing-driven placement and placed timing

source [file join [file dirname [info script]] common setup.tcl]
read_constraints
source $flow_dir/common/partition_plan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $route_layers -clock $route_layers

# Density over the free rows, from their fill at the start
set figures [utilization_figures]
set free_area [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]
set fill [expr {[dict get $figures cell_area] / $free_area}]
set density [format %.3f [expr {min(0.95, $fill + $density_margin)}]]
puts "place: rows filled to [format %.3f $fill], density $density"

# First placement, for stitching only
global_placement -density $density -skip_io

file mkdir $results/reports
file delete -force $results/reports/scan_chains.rpt
foreach group $scan_groups {
    lassign $group clock_port first_chain chain_count
    stitch_chains $clock_port $first_chain $chain_count $sync_pattern 5000 $results/reports/scan_chains.rpt
}
check_unstitched

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design

# Long top wires need sizing and buffers for slack, not only for slew. The
# logic keeps the form that synthesis gave it, for the equivalence proof.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing, slow corner, functional constraints
estimate_parasitics -placement
write_timing_reports $results/reports/place
report_design_area
write_utilization $results/reports/place_utilization.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Congestion of a global route, for the report only: nothing after it is saved
set_global_routing_layer_adjustment $route_layers 0.25
tee -file $results/reports/place_congestion.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $results/reports/place_congestion_markers.rpt]
