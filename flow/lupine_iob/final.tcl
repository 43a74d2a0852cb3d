# Top final stage: fillers, the final views and parasitics, and timing on extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $results/reports

# Faster Vt for the H-tree buffers that the tuning chose
set channel [open $::env(TUNE_SWAPS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    puts "final: $name is now $master"
}
close $channel

# Fillers and supplies of the new cells
# Plain fillers only: decap cells have M1 of their own, which can break
# spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Final views, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
write_utilization $results/reports/final_utilization.rpt

# Extracted timing at both corners
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -allow_connection_faults
write_spef $results/final.spef
read_spef $results/final.spef

# The port budgets' reference register is picked again on the extracted
# wires, as sign-off picks it
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_taps final
write_timing_reports $results/reports/final

# Worst setup and hold slack at each corner, for the slack check
set summary [open $results/reports/final_summary.rpt a]
foreach scene [sta::scenes] {
    set corner [string tolower [$scene name]]
    puts $summary [format "wns_ps_%s %.1f" $corner [sta::worst_slack -corner [$scene name] -max]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -corner [$scene name] -min]]
}
close $summary
