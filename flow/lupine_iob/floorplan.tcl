# Top outline: the partition row with its channels, a band on each long edge

set banks [instances_of slot_bank]
set engine [instances_of issue_engine]
if {[llength $banks] != 4 || [llength $engine] != 1} {
    error "floorplan: expected 4 slot_bank and 1 issue_engine, found [llength $banks] and [llength $engine]"
}
lassign [master_size [lindex $banks 0]] bank_width partition_row_height
lassign [master_size $engine] engine_width

# Partition origins sit on the 48 nm grid of M4 and M5, so the partitions'
# pins stay on the top's tracks. Each gap is rounded down, so no channel
# grows past its width.
proc on_grid_below {value} {
    expr {floor($value / 0.048 + 1e-9) * 0.048}
}

set row_y [on_grid_below [expr {$south_band + 0.047}]]
set x $west_end
set partition_x {}
foreach width [list $bank_width $bank_width $engine_width $bank_width $bank_width] {
    set x [on_grid_below $x]
    lappend partition_x $x
    set x [expr {$x + $width + $channel}]
}
set row_end [expr {$x - $channel}]

set die_width [expr {ceil(($row_end + $east_end) / $site_width) * $site_width}]
set die_height [expr {ceil(($row_y + $partition_row_height + $north_band) / $row_height) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, partitions from x = %s" $die_width $die_height $partition_x]

# The core leaves out one row height along the south and north die edges.
# A row there would have its outer ground rail on the die edge, where the
# grid fits no via stack up to the straps, so its cells would draw their
# current along that one rail from the nearest stack.
set core_y0 $row_height
set core_y1 [expr {$die_height - $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_y0 $die_width $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

