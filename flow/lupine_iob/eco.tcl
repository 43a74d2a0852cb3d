# Top hold ECO on the routed layout: hold repair on extracted wires at both corners, then the changed nets routed

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal $route_layers -clock $clock_layers

# The tuned taps first, so that hold is repaired against them
set channel [open $::env(TUNE_SWAPS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
}
close $channel

# Hold on extracted wires
# The zones' routed trees put the mesh adapters 20 to 30 ps ahead of the
# reference pin of the port budgets, which the repair on the global route
# could not see. Setup is left as it is: its misses are long paths that
# no repair here closes.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -allow_connection_faults
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
file mkdir $results/reports
if {[sta::worst_slack -min] < 0} {
    global_route -start_incremental
    repair_timing -hold -skip_pin_swap -hold_margin 5
    join_fences
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
} else {
    close [open $results/reports/eco_drc.rpt w]
}
write_db $results/eco.odb

# Router markers after the ECO
set markers 0
set channel [open $results/reports/eco_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
        incr markers
    }
}
close $channel
set channel [open $results/reports/eco_summary.rpt w]
puts $channel "router_markers $markers"
close $channel
puts "eco: $markers router markers"
