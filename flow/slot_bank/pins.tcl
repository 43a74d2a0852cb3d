# Slot bank pins

lassign [die_size] die_width die_height
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Engine bus on the east edge, in the rows that the engine shares
set bus [bus_order [ports_matching {iss_* cpl_*}] ""]
place_edge_row $bus east M4 $bus_first_y $core_y1 $bank_bus_step

# Clock at the north-edge midpoint
set middle [expr {$die_width / 2}]
set spans [strap_spans 0 $die_width]
place_edge_row {clk} north M5 $middle $die_width 1 $spans
lappend spans [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# North edge, over the band of input registers: controls, resets and scan
# at the west end, toward the top's control registers for an unmirrored
# bank, then the mesh port
set controls [ports_matching {rst_n scan_en scan_in* scan_out* cfg_* evt_*}]
set ports [concat $controls [ports_matching {mesh_*}]]
set north_from 1.0
set north_to [expr {$die_width - 1.0}]
set room [expr {($north_to - $north_from - 2.0) / (1.1 * [llength $ports] * [track_pitch M5])}]
set step [expr {max(2, min(6, int($room)))}]
place_edge_row $ports north M5 $north_from $north_to $step $spans

check_all_pins_placed
