# Final stage: fill, saved views of the routed partition, and timing on extracted wires

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/$design/setup.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill
# Plain fillers only: decap cells have M1 of their own, which can break
# spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Saved before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v

# The timer takes extracted parasitics only through SPEF or -for_timing
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -allow_connection_faults
write_spef $results/final.spef
read_spef $results/final.spef
write_stage_reports final

# Worst setup and hold slack at each corner, for the slack check
set summary [open $results/reports/final_summary.rpt a]
foreach scene [sta::scenes] {
    set corner [string tolower [$scene name]]
    puts $summary [format "wns_ps_%s %.1f" $corner [sta::worst_slack -corner [$scene name] -max]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -corner [$scene name] -min]]
}
close $summary
