# Clock tree stage: tree, SRAM clocks on the register tree, repair against the built tree

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/cts.tcl
read_constraints

# Cells
# The HB delay cells stay usable for hold repair, as the platform's xp
# pattern would bar them too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal $route_layers -clock $clock_layers

# Tree
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only
attach_macro_clocks $detached

# Constraints again, with the port budgets taken from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root delay, so that every partition kind has the same insertion
set insertion [lindex [clock_arrivals ss [register_clock_pins]] 1]
puts [format "clock: insertion at ss %.1f ps before root delay, target %.1f ps" $insertion $clock_insertion_target]
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
set added 0
while {$clock_insertion_target - $insertion > $clock_root_step / 2} {
    insert_buffer -buffer_cell $clock_root_delay -net [$root_net getName] \
        -buffer_name clock_root_delay -net_name clock_root_delay]
    incr added
    estimate_parasitics -placement
    set insertion [lindex [clock_arrivals ss [register_clock_pins]] 1]
    set root_net [[[ord::get_db_block] findBTerm clk] getNet]
}
puts [format "clock: %d root delay cells, insertion at ss %.1f ps" $added $insertion]
if {$insertion - $clock_insertion_target > $clock_insertion_tolerance} {
    error [format "clock: insertion %.1f ps is over the target of %.1f ps" $insertion $clock_insertion_target]
}
read_constraints
set_propagated_clock [all_clocks]

# Repair
# Setup repair leaves the tree alone, because the partitions' insertion is
# matched and flops are never clocked late for hold.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_reports cts
write_db $results/cts.odb
write_verilog $results/cts.v
