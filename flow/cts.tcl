# Clock tree stage: tree, SRAM clocks on the register tree, repair against the built tree

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/route_settings.tcl
read_constraints
source $flow_dir/macro_tracks.tcl
source $flow_dir/port_buffers.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $clock_layers

# Tree
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size
set macro_buffers [attach_macro_clocks $detached]

# Constraints again, with the port budgets taken from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
balance_macro_clocks $macro_buffers $clock_buffers

# Root delay, so that both partition kinds have the same insertion
if {$design ne $clock_reference} {
    set target [reference_insertion $::env(BUILD_DIR)/$clock_reference/reports/cts_clock.rpt]
    add_root_delay $target $clock_insertion_tolerance $clock_root_delays
}
read_constraints
set_propagated_clock [all_clocks]

# Design rules
# scan_en is held at 0 in functional mode, and the repair leaves a net
# under case analysis with all its loads. Freed for the repair, it gets
# its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
set_propagated_clock [all_clocks]

# Timing
# Setup repair leaves the tree alone, because the partitions' insertion is
# matched and flops are never clocked late for hold. It changes only the
# cells of failing paths, rather than resizing every cell for area.
repair_timing -setup -skip_pin_swap -skip_last_gasp {*}$repair_setup_options -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_reports cts
write_db $results/cts.odb
write_verilog $results/cts.v
