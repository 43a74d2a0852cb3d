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

# Mesh port along the whole north edge, over the band of input registers
set mesh [ports_matching {mesh_*}]
set north_from 1.0
set north_to [expr {$die_width - 1.0}]
set room [expr {($north_to - $north_from - 2.0) / (1.1 * [llength $mesh] * [track_pitch M5])}]
set step [expr {max(2, min(6, int($room)))}]
place_edge_row $mesh north M5 $north_from $north_to $step $spans

# Controls, resets and scan on the west edge between the payload rows,
# toward the top's control registers for an unmirrored bank
set controls [ports_matching {rst_n scan_en test_mode scan_in* scan_out* cfg_* evt_*}]
set payload [instances_of $payload_master]
set west_from [expr {[[[lindex $payload 0] getBBox] yMax] / 1000.0 + 2.0}]
set west_to [expr {[[[lindex $payload 4] getBBox] yMin] / 1000.0 - 2.0}]
set room [expr {($west_to - $west_from) / ([llength $controls] * [track_pitch M4])}]
place_edge_row $controls west M4 $west_from $west_to [expr {max(2, min(8, int($room)))}]

check_all_pins_placed
