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

source $flow_dir/port_buffers.tcl

# scan_en tree
# scan_en is held constant in both modes, so design repair buffered it
# for slew alone, with its buffers in the channels up to 120 um from the
# stations' flops. It is rebuilt here as a trunk along the north band and
# a branch in each fence, in the rows that the floorplan kept, and left
# alone by the repairs from here on.
source $flow_dir/$design/scan_enable.tcl
build_scan_enable_tree

# test_mode to the reset synchronizers
# The design repair leaves test_mode alone, so a repeater beside each
# synchronizer's bypass drives it and the next repeater to the east.
proc chain_to_loads {net_name cell name} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
                [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    set next ""
    set placed 0
    foreach load [lsort -real -decreasing -index 0 $loads] {
        lassign $load x y inst pin
        set pins [list [get_pins [$inst getName]/$pin]]
        if {$next ne ""} {
            lappend pins [get_pins $next/A]
        }
        set repeater [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name $name]
        set next [get_full_name $repeater]
        incr placed
    }
    puts "cts: $placed repeaters on $net_name"
}
set test_mode_net [[[[ord::get_db_block] findBTerm test_mode] getNet] getName]
foreach iterm [[[ord::get_db_block] findNet $test_mode_net] getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]]} {
        set test_mode_net [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
}
chain_to_loads $test_mode_net BUFx4_ASAP7_75t_R test_mode_repeater

# Reset release delays
# The delay cells go ahead of a synchronizer's two clear pins, on each net
# that drives them, since placement repair can give the two pins drivers of
# their own. They are kept from every repair after this, since setup repair
# on the reset's recovery path once took them out for its own buffers.
proc delay_clear_pins {pattern stages} {
    set clear_pins [get_pins $pattern]
    if {[llength $clear_pins] != 2} {
        error "cts: [llength $clear_pins] clear pins match $pattern, not 2"
    }
    set by_net {}
    foreach pin $clear_pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $by_net {
        for {set stage 0} {$stage < $stages} {incr stage} {
            set delay [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pins \
                -buffer_name reset_release_delay -net_name reset_release_delay]
            [[ord::get_db_block] findInst [get_full_name $delay]] setDoNotTouch 1
        }
    }
    puts "cts: $stages release delays on each of [dict size $by_net] nets to $pattern"
}

# Reset release into the clk synchronizer
# In shift mode the tester's rst_n is timed against clk, and its release
# reached the synchronizer's clear pins 60 ps inside the removal window at
# SS (37 ps at FF). Three delay cells ahead of those pins cover that at
# every corner. Functional mode bounds rst_n only by its maximum delay.
delay_clear_pins {u_clk_reset_sync.*/RESETN} 3

# Reset release into the reg_clk synchronizer
# In shift mode reg_rst_n's release reached that synchronizer's clear pins
# 55 ps inside the removal window at SS (35 ps at FF). Two delay cells
# ahead of those pins cover it.
delay_clear_pins {u_reg_reset_sync.*/RESETN} 2

# Reset port buffers
# Setup repair took reg_rst_n's port buffer out, which left the port on
# the synchronizer's bypass gate with no buffer between. Each reset port
# gets one at its pin that no repair removes.
foreach port {rst_n reg_rst_n} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name reset_port_buffer -net_name reset_port_buffer]
    [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
}
join_fences
detailed_placement

source $flow_dir/$design/htree.tcl

# Local trees
# Only the sub-tap nets and reg_clk are listed, so the H-tree above them is
# kept as built. The trees are built without timing, because flops are never
# clocked late for hold.
clock_tree_synthesis -clk_nets [concat $htree_subtap_names reg_clk] -no_timing -max_skew 20 -max_slew 60 \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Zones balanced to the partitions
# A placed view has no tree and a clock pin that carries every flop, so
# its zones are left unbalanced, and timing repair waits for the routed views.
source $flow_dir/$design/zones.tcl
set routed_views [views_have_trees]
if {$routed_views} {
    balance_zones cts {} {estimate_parasitics -placement}
} else {
    puts "cts: the partition views have no clock tree, so no zone is balanced"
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

# Design repair on the placement estimate
# On the global route the router's repair is taken back whole, since some
# of its buffers would stand over the partitions, where there are no rows,
# so slew is repaired here with a margin for the routes.
repair_design {*}$repair_design_port_options -slew_margin 20
join_fences
detailed_placement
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
