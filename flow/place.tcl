# Placement stage: first placement, scan stitching, timing-driven placement and placed timing

source [file join [file dirname [info script]] common setup.tcl]
read_constraints
source $flow_dir/common/partition_plan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/$design/setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $route_layers -clock $route_layers

# Density over the free rows, from their fill at the start
set figures [utilization_figures]
set free_area [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]
set fill [expr {[dict get $figures cell_area] / $free_area}]
set density [format %.3f [expr {min(0.95, $fill + $density_margin)}]]
puts "place: rows filled to [format %.3f $fill], density $density"

# Port register fences
# A level may fence the flops on its bus ports into a strip along the edge
# that holds the pins. Left free, the engine's bank registers were drawn
# toward their loads, up to 155 um from their pins, and their wires had to
# go round the context SRAM.
if {[info exists port_register_fences]} {
    set block [ord::get_db_block]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    foreach {edge patterns} $port_register_fences {
        set flops {}
        set low inf
        set high -inf
        foreach port [ports_matching $patterns] {
            set bterm [$block findBTerm $port]
            set box [$bterm getBBox]
            set low [expr {min($low, [$box yMin] / 1000.0)}]
            set high [expr {max($high, [$box yMax] / 1000.0)}]
            foreach iterm [[$bterm getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    lappend flops [$iterm getInst]
                }
            }
        }
        set flops [lsort -unique $flops]

        set y0 [expr {$core_y0 + floor(($low - $port_register_fence_reach - $core_y0) / $row_height) * $row_height}]
        set y1 [expr {$core_y0 + ceil(($high + $port_register_fence_reach - $core_y0) / $row_height) * $row_height}]
        set y0 [expr {max($y0, $core_y0)}]
        set y1 [expr {min($y1, $core_y1)}]
        set depth [expr {round($port_register_fence_depth / $site_width) * $site_width}]
        switch $edge {
            west {set x0 $core_x0; set x1 [expr {$core_x0 + $depth}]}
            east {set x0 [expr {$core_x1 - $depth}]; set x1 $core_x1}
            default {error "place: no port register fence on the $edge edge"}
        }

        set region [odb::dbRegion_create $block port_registers_$edge]
        odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
            [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
        foreach inst $flops {
            $region addInst $inst
        }
        puts [format "place: %d port registers fenced in %.2f %.2f %.2f %.2f on the %s edge" \
            [llength $flops] $x0 $y0 $x1 $y1 $edge]
    }
}

# First placement, for stitching only
global_placement -density $density -skip_io

file mkdir $results/reports
file delete -force $results/reports/scan_chains.rpt
foreach group $scan_groups {
    lassign $group clock_port first_chain chain_count
    stitch_chains $clock_port $first_chain $chain_count $sync_pattern 5000 $results/reports/scan_chains.rpt
}
check_unstitched

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density

# Spare cells, after the chains are stitched so that their flops stay out
place_spare_cells $spare_clusters $results/reports/spares.rpt

estimate_parasitics -placement
repair_design

# Long top wires need sizing and buffers for slack, not only for slew. The
# logic keeps the form that synthesis gave it, for the equivalence proof.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing, slow corner, functional constraints
estimate_parasitics -placement
write_timing_reports $results/reports/place
report_design_area
write_utilization $results/reports/place_utilization.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Congestion of a global route, for the report only: nothing after it is saved
set_global_routing_layer_adjustment $route_layers 0.25
tee -file $results/reports/place_congestion.rpt [list global_route -allow_congestion -verbose \
    -congestion_report_file $results/reports/place_congestion_markers.rpt]
