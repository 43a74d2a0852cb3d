# Top routing stage: global route and repair at both corners, detailed route, fillers, extraction and the final views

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
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers 0.25

# Global route, judged before detailed routing
file mkdir $results/reports
global_route -congestion_report_file $results/reports/route_congestion_markers.rpt -verbose
estimate_parasitics -global_routing
write_timing_reports $results/reports/global_route

# Repair on the global route
# Boundary hold closes at FF under OCV. Timing is repaired only against
# views that carry their trees: a placed view's clock pin loads every flop
# of the partition, which puts its flops 1.5 ns late.
set routed_views 1
foreach partition $partitions {
    set channel [open $::env(BUILD_DIR)/$partition/abstract/${partition}_ss.lib]
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("0\.0+"\)} [read $channel]]} {
        set routed_views 0
    }
    close $channel
}
repair_design
if {$routed_views} {
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -skip_pin_swap -hold_margin 5
}
join_fences
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
write_timing_reports $results/reports/global_repaired

# Detailed route
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $results/route.odb

# Fillers and supplies of the new cells
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# Final views, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_utilization $results/reports/final_utilization.rpt

# Extracted timing at the slow corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
write_timing_reports $results/reports/final
