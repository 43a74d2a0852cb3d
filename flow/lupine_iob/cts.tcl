# Top clock tree stage: the clk H-tree, local trees under its sub-taps and on reg_clk, then repair at both corners

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl

# Cells
# The HB delay cells stay usable for hold repair, as the platform's xp
# pattern would bar them too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal $route_layers -clock $clock_layers

source $flow_dir/$design/htree.tcl

# Local trees
# Only the sub-tap nets and reg_clk are listed, so the H-tree above them is
# kept as built. The trees are built without timing, because flops are never
# clocked late for hold.
clock_tree_synthesis -clk_nets [concat $htree_subtap_names reg_clk] -no_timing -max_skew 20 -max_slew 60 \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition insertion at the slow corner: the clock tree path of the view,
# at the slew that the tap gives its clock pin
proc view_insertion {partition {slew 0.0}} {
    set channel [open $::env(BUILD_DIR)/$partition/abstract/${partition}_ss.lib]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "cts: no max_clock_tree_path in the $partition view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(%s\)[^\x7d]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "cts: no index of $template in the $partition view"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1} {incr i} {
        if {$slew <= [lindex $index $i]} break
    }
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Sub-taps balanced to the partitions
# A zone of top registers gets whole delay buffers behind its sub-tap until
# its mean arrival is within half a buffer of the flops of its partition,
# which sit the view's insertion behind the partition's clock pin.
proc add_delay {name} {
    set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins htree_${name}_subtap/Y]]]]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [[$::block findInst htree_${name}_subtap] findITerm Y]]
    set count [llength [lsearch -all [lmap inst $::htree_buffers {$inst getName}] htree_${name}_delay*]]
    lassign [center_of [[$::block findInst htree_${name}_subtap] getBBox]] x y
    set output [add_buffer htree_${name}_delay$count [expr {$x + 1.0 + $count}] $y $net]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
}

# A placed view has no tree and a clock pin that carries every flop, so
# its zones are left unbalanced, and boundary hold waits for the routed views.
set routed_views 1
foreach partition $partitions {
    if {[view_insertion $partition] == 0} {
        puts "cts: the $partition view has no clock tree, so no zone is balanced"
        set routed_views 0
    }
}
dict for {zone branch} [expr {$routed_views ? $branch_of : {}}] {
    set partition [[[$block findInst $branch] getMaster] getName]
    set tap_pin [get_pins $branch/clk]
    set target [expr {[get_property $tap_pin arrival_max_rise] + \
        [view_insertion $partition [get_property $tap_pin slew_max_rise]]}]
    set zone_pins [dict get $zone_pins_of $zone]
    set before [mean_arrival $zone_pins]
    set added 0
    set step 0.0
    while {$added < 40} {
        set early [expr {$target - [mean_arrival $zone_pins]}]
        if {$early < max($step, 10.0) / 2.0} break
        set start [mean_arrival $zone_pins]
        add_delay $zone
        estimate_parasitics -placement
        set step [expr {[mean_arrival $zone_pins] - $start}]
        incr added
    }
    puts [format "cts: zone %s target %.1f ps, %d registers from %.1f to %.1f ps with %d delay buffers" \
        $zone $target [llength $zone_pins] $before [mean_arrival $zone_pins] $added]
}

# The inputs of the last stages show the H-tree's own match, whatever the
# partitions' pins load.
foreach tap $taps {
    set pin [get_pins htree_[lindex $tap 0]_$htree_stages/A]
    lappend last_stage_arrivals [get_property $pin arrival_max_rise]
}
puts [format "cts: last stage inputs %s ps, spread %.1f ps" [lmap value $last_stage_arrivals {format %.1f $value}] \
    [expr {[tcl::mathfunc::max {*}$last_stage_arrivals] - [tcl::mathfunc::min {*}$last_stage_arrivals]}]]
report_taps cts
join_fences
detailed_placement

# Repair after the tree
# Port budgets follow the tree, so the constraints are read again now that
# clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hold waits for the global route, because the placement estimate of the
# zones' trees was 50 to 100 ps off the routed one and hold buffers sized on
# it cost setup later.
if {$routed_views} {
    repair_timing -setup -skip_pin_swap
}
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $results/reports
write_timing_reports $results/reports/cts
write_utilization $results/reports/cts_utilization.rpt
write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
