# Issue engine macro

# The context SRAM stands just east of the clock pin, facing west into the
# arbiter and transmitter logic. Both bus edges stay free for the bank pins.
# Flush with the north edge it was a wall that no layer crossed, and both
# the clock tree and the nets between the ingress sides went round its south
# end. Rows above it now let them pass.
set context [instances_of $context_master]
if {[llength $context] != 1} {
    error "macros: expected 1 $context_master, found [llength $context]"
}
set context [lindex $context 0]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [master_size $context] context_width context_height
set middle [expr {($core_x0 + $core_x1) / 2}]
set context_x [expr {$core_x0 + ceil(($middle + 2.0 - $core_x0) / $site_width) * $site_width}]
set context_top [expr {$core_y1 - $context_north_rows - $macro_halo}]
set context_y [expr {$core_y0 + floor(($context_top - $context_height - $core_y0) / $row_height) * $row_height}]
place_block $context $context_x $context_y R0

set east_rows [expr {$core_x1 - $context_x - $context_width - $macro_halo}]
set north_rows [expr {$core_y1 - $context_y - $context_height - $macro_halo}]
foreach {side rows} [list east $east_rows north $north_rows] {
    if {$rows < $min_tap_rows} {
        error "macros: [format %.2f $rows] um of rows $side of the context SRAM, under $min_tap_rows um"
    }
}
puts [format "macros: context SRAM at %.3f %.3f, %.2f um of rows east of it and %.2f um north" \
    $context_x $context_y $east_rows $north_rows]

insert_taps $macro_halo $macro_halo
