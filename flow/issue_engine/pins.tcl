# Issue engine pins

lassign [die_size] die_width die_height
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Bank buses on M4, in the banks' own rows: the inner bank of each side at
# the bank's height, the outer one two tracks above it
set pair_offset [expr {$engine_pair_offset * [track_pitch M4]}]
foreach {edge inner outer} {west bank1 bank0 east bank2 bank3} {
    set bus [bus_order [ports_matching [list ${inner}_*]] ${inner}_]
    place_edge_row $bus $edge M4 $bus_first_y $core_y1 $bank_bus_step
    set bus [bus_order [ports_matching [list ${outer}_*]] ${outer}_]
    place_edge_row $bus $edge M4 [expr {$bus_first_y + $pair_offset}] $core_y1 $bank_bus_step
}

# Fabric port along the south edge
set spans [strap_spans 0 $die_width]
set fabric [ports_matching {fab_*}]
set room [expr {($die_width - 4.0) / (1.1 * [llength $fabric] * [track_pitch M5])}]
place_edge_row $fabric south M5 2.0 [expr {$die_width - 2.0}] [expr {max(2, min(6, int($room)))}] $spans

# Clock at the north-edge midpoint, the rest of the north edge beside it
# and beyond the context SRAM
set middle [expr {$die_width / 2}]
place_edge_row {clk} north M5 $middle $die_width 1 $spans
lappend spans [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set context [[lindex [instances_of $context_master] 0] getBBox]
lappend spans [list [expr {[$context xMin] / 1000.0 - 1.0}] [expr {[$context xMax] / 1000.0 + 1.0}]]
set controls [ports_matching {ctx_* cfg_* evt_* rst_n scan_en scan_in* scan_out*}]
place_edge_row $controls north M5 1.0 [expr {$die_width - 1.0}] 3 $spans

check_all_pins_placed
