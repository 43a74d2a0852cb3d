# Sizes and pin rows that the partitions and the top share

# Both partitions are as tall as the row of the strip, so their rows, their
# bus pins and the top's channels line up.
set partition_height 118.8
set core_margin 0.54
set site_width 0.054
set row_height 0.27

# Bank bus rows on M4: one pin every five tracks on the bank's engine-side
# edge, starting above the payload row. The engine takes the same rows and
# puts the second bank of each side two tracks above the first.
set bus_first_y 35.052
set bank_bus_step 5
set engine_pair_offset 2

# Bus order is the suffix after the bank prefix, so bit k of a bank and the
# engine's pin for that bank and bit sit at the same height.
proc bus_order {ports prefix} {
    set keyed {}
    foreach port $ports {
        lappend keyed [list [string range $port [string length $prefix] end] $port]
    }
    lmap entry [lsort -dictionary -index 0 $keyed] {lindex $entry 1}
}

# Die width of a partition for a core area, rounded up so that the core is
# whole sites and an MY copy keeps M5 pins on the top's tracks
# (width = 0.216 + k * 0.432).
proc partition_width {core_area} {
    set core_height [expr {$::partition_height - 2 * $::core_margin}]
    set width [expr {$core_area / $core_height + 2 * $::core_margin}]
    expr {0.216 + ceil(($width - 0.216) / 0.432) * 0.432}
}

# Partition outline from its cell area, with every flop counted as its scan
# twin, its macros and its taps, at the level's utilization. Taps come one
# every 25 um in alternate rows, with end caps at each row cut.
proc size_partition {utilization} {
    set cell_area [scan_cell_area]
    set block_area [macro_area]
    set core_area [expr {($cell_area + $block_area) / $utilization}]
    set rows [expr {int(($::partition_height - 2 * $::core_margin) / $::row_height)}]
    set width [partition_width $core_area]
    set tap_area [expr {$rows * ($width / 50.0 + 4) * 0.108 * 0.27}]
    set width [partition_width [expr {$core_area + $tap_area / $utilization}]]
    puts [format "floorplan: cells %.0f um2 (scan flops counted), macros %.0f um2, die %.3f x %.3f um" \
        $cell_area $block_area $width $::partition_height]
    return $width
}

proc initialize_partition {width} {
    set height $::partition_height
    set margin $::core_margin
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# Tap cells, with rows cut around macros by their halo
proc insert_taps {halo_x halo_y} {
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        }
    }
    return $area
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
        [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]
}

proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    set named [lmap inst $found {list [$inst getName] $inst}]
    lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}
}

proc place_block {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus FIRM
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# M5 supply straps of the partitions, a VDD and VSS pair per pitch. They
# are the partitions' supply pins, and the top lands its via stacks on them.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Partition grid: M1 and M2 rails, M5 straps that are the supply pins, and
# the SRAMs' M4 supply bars reached by the straps that cross them
proc partition_grid {macro_masters} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
        -pitch $::strap_pitch -offset $::strap_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
        -halo [list $::macro_halo $::macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}

    pdngen
}
