# Partition abstract: LEF from the placed partition, and a Liberty view of one corner per session

source [file join [file dirname [info script]] common setup.tcl]
read_constraints
estimate_parasitics -placement

file mkdir $results/abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $results/abstract/$view.lib
