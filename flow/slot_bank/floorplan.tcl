# Slot bank outline from its cell and macro area

set cell_area [scan_cell_area]
set block_area [macro_area]
set core_area [expr {($cell_area + $block_area) / $utilization}]

# Tap cells: one every 25 um in alternate rows, and end caps at each row cut
set core_height [expr {$partition_height - 2 * $core_margin}]
set rows [expr {int($core_height / $row_height)}]
set width [partition_width $core_area]
set tap_area [expr {$rows * ($width / 50.0 + 4) * 0.108 * 0.27}]
set width [partition_width [expr {$core_area + $tap_area / $utilization}]]

puts [format "floorplan: cells %.0f um2 (scan flops counted), macros %.0f um2, die %.3f x %.3f um" \
    $cell_area $block_area $width $partition_height]
initialize_partition $width
