# Partition views from the routed layout: the LEF abstract with the slow corner, and one corner's Liberty per session

source [file join [file dirname [info script]] corners.tcl]

# The SDC for the views has no set_driving_cell, which would count the
# input driver into every arc of the view.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -allow_connection_faults

file mkdir $results/abstract
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
set view ${design}_[string tolower $corners]
write_timing_model -library_name $view -cell_name $design $results/abstract/$view.lib
