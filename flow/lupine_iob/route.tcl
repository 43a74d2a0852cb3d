# Top routing stage: global route and repair at both corners, then detailed route

# The port budgets follow the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl
set_propagated_clock [all_clocks]

# Cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}

# Layers
# The partitions' abstracts block M1 to M5 over them, so the top's wires
# there keep to M6 and M7, and lower layers serve only the channels and
# bands where the top's own cells stand.
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers 0.25
if {[info exists ::env(HTREE_ROUTING_HOOK)]} {
    source $::env(HTREE_ROUTING_HOOK)
}

# Global route, judged before detailed routing
# The placement's own route already overflows in the south band and the
# west station channel, so this one may too, and detailed routing is left
# to clear it.
file mkdir $results/reports
global_route -allow_congestion -congestion_report_file $results/reports/route_congestion_markers.rpt -verbose
estimate_parasitics -global_routing
report_taps global_route
write_timing_reports $results/reports/global_route

# Zones balanced again on the global route, whose trees differ from the
# placement estimate by up to 100 ps
source $flow_dir/$design/zones.tcl
set routed_views [views_have_trees]
if {$routed_views} {
    balance_zones global_route {global_route -start_incremental} {
        join_fences
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# picked when the constraints are read. The global route and the zones'
# new delays move that mean, so they are read again ahead of the repairs.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair on the global route
# Boundary hold closes at FF under OCV. Timing is repaired only against
# views that carry their trees: a placed view's clock pin loads every flop
# of the partition, which puts its flops 1.5 ns late.
# Slew stays with the clock tree stage's repair and its margin. Here design
# repair was either taken back whole for want of rows, or, once the scan_en
# tree had left rows free, it put 5,935 buffers into the band over the
# engine's north-west corner, where the router left 90 markers.
if {$routed_views} {
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -skip_pin_swap -hold_margin 5
}
join_fences
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_taps global_repaired
write_timing_reports $results/reports/global_repaired
write_db $results/grt.odb

# Detailed route
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $results/route.odb

# Router markers, for the run table
set markers 0
set channel [open $results/reports/route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
        incr markers
    }
}
close $channel
set channel [open $results/reports/route_summary.rpt w]
puts $channel "router_markers $markers"
close $channel
puts "route: $markers router markers"
