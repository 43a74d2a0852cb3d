# Issue engine outline from its cell and macro area

set width [size_partition $utilization]

# Width within the specification's die area
# Synthesis can leave the cell area a step over, and the outline then stays
# at the widest that fits the area, with the utilization a little higher.
set limit [expr {0.216 + floor(($die_area_limit / $partition_height - 0.216) / 0.432) * 0.432}]
if {$width > $limit} {
    puts [format "floorplan: die width %.3f um over the specification's area, kept to %.3f um" $width $limit]
    set width $limit
}
initialize_partition $width
