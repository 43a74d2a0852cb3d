# Issue engine macro

# The context SRAM is flush with the north edge, just east of the clock pin,
# facing west into the arbiter and transmitter logic. Both bus edges stay
# free for the bank pins.
set context [instances_of $context_master]
if {[llength $context] != 1} {
    error "macros: expected 1 $context_master, found [llength $context]"
}
set context [lindex $context 0]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [master_size $context] context_width context_height
set middle [expr {($core_x0 + $core_x1) / 2}]
set context_x [expr {$core_x0 + ceil(($middle + 2.0 - $core_x0) / $site_width) * $site_width}]
set context_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $context_height) / $row_height) * $row_height}]
place_block $context $context_x $context_y R0

set east_rows [expr {$core_x1 - $context_x - $context_width - $macro_halo}]
if {$east_rows < $min_tap_rows} {
    error "macros: [format %.2f $east_rows] um of rows east of the context SRAM, under $min_tap_rows um"
}
puts [format "macros: context SRAM at %.3f %.3f, %.2f um of rows east of it" $context_x $context_y $east_rows]

insert_taps $macro_halo $macro_halo
