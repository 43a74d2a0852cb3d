# Top clock tree stage: the clk H-tree, local trees under its sub-taps and on reg_clk, then repair at both corners

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $route_layers -clock $route_layers

source $flow_dir/$design/htree.tcl

# Local trees
# Only the sub-tap nets and reg_clk are listed, so the H-tree above them is
# kept as built.
clock_tree_synthesis -clk_nets [concat $htree_subtap_names reg_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition insertion, from the clock tree path of each slow view
proc view_insertion {partition} {
    set channel [open $::env(BUILD_DIR)/$partition/abstract/${partition}_ss.lib]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
        error "cts: no max_clock_tree_path in the $partition view"
    }
    return $value
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Sub-taps balanced to the partitions
# A zone of top registers gets whole delay buffers at its sub-tap until its
# mean arrival is within half a buffer of the flops of its partition, which
# sit the view's insertion behind the partition's clock pin.
set delay_cell BUFx4_ASAP7_75t_R
foreach tap $taps {
    lassign $tap name pin tap_x
    set partition [[[$block findInst $name] getMaster] getName]
    set target [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [view_insertion $partition]}]
    set zone_pins [dict get $zone_pins_of $name]
    set before [mean_arrival $zone_pins]
    set added 0
    set step 0.0
    while {$added < 40} {
        set late [expr {$target - [mean_arrival $zone_pins]}]
        if {$late < max($step, 10.0) / 2.0} break
        set driver [get_pins htree_${name}_subtap/Y]
        set location [list [expr {$tap_x + 1.0}] [expr {$band_y - 1.0}]]
        set start [mean_arrival $zone_pins]
        insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $driver]] \
            -location $location -buffer_name htree_${name}_delay -net_name htree_${name}_delay
        set step [expr {[mean_arrival $zone_pins] - $start}]
        incr added
    }
    puts [format "cts: %s tap %.1f ps, target %.1f ps, zone of %d registers from %.1f to %.1f ps with %d delay buffers" \
        $name [get_property [get_pins $name/clk] arrival_max_rise] $target [llength $zone_pins] \
        $before [mean_arrival $zone_pins] $added]
}

# Tap arrivals, late at the slow corner and early at the fast one
set late_arrivals {}
set early_arrivals {}
foreach tap $taps {
    set pin [get_pins [lindex $tap 0]/clk]
    lappend late_arrivals [get_property $pin arrival_max_rise]
    lappend early_arrivals [get_property $pin arrival_min_rise]
    puts [format "cts: tap %s late %.1f ps, early %.1f ps" [lindex $tap 0] [lindex $late_arrivals end] [lindex $early_arrivals end]]
}
puts [format "cts: tap spread late %.1f ps, early %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$early_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]]
report_clock_latency -clock clk -corner SS
report_clock_latency -clock clk -corner FF
detailed_placement

# Repair after the tree
# Port budgets follow the tree, so the constraints are read again now that
# clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $results/reports
write_timing_reports $results/reports/cts
write_utilization $results/reports/cts_utilization.rpt
write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
