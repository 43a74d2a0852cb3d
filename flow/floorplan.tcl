# Floorplan stage: outline, macros, taps, pins, power grid and scan flops

source [file join [file dirname [info script]] common setup.tcl]
read_constraints
source $flow_dir/common/partition_plan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl

source $flow_dir/$design/floorplan.tcl
source $flow_dir/$design/macros.tcl
source $flow_dir/$design/pins.tcl
source $flow_dir/$design/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source $flow_dir/$design/scan.tcl

file mkdir $results/reports
write_utilization $results/reports/floorplan_utilization.rpt
write_db $results/floorplan.odb
write_def $results/floorplan.def
