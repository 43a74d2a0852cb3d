# clk H-tree from the clock pin: one branch of equal stages to each
# partition's clock pin, and zones of the top's registers on sub-taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set htree_cell BUFx12f_ASAP7_75t_R
set htree_stages 4

proc um {value} {
    expr {round($value * $::dbu)}
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc add_buffer {name x y input_net} {
    set master [[ord::get_db] findMaster $::htree_cell]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    # The net takes a name of its own: a netlist reader refuses a cell and a
    # net of one name
    set output_net [odb::dbNet_create $::block ${name}_clock]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend ::htree_buffers $inst
    return $output_net
}

# Partitions, their clock pins and the north band
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch {slot_bank issue_engine} [$master getName]] < 0} continue
    set pin [$inst findITerm clk]
    lassign [center_of [$pin getBBox]] tap_x tap_y
    lappend taps [list [$inst getName] $pin $tap_x $tap_y]
}
if {[llength $taps] != 5} {
    error "htree: expected 5 partition clock pins, found [llength $taps]"
}
set taps [lsort -real -index 2 $taps]

set clock_net [$block findNet clk]
lassign [center_of [[$block findBTerm clk] getBBox]] root_x root_y
set die [$block getDieArea]
set partition_top 0
foreach tap $taps {
    set partition_top [expr {max($partition_top, [lindex $tap 3])}]
}
set band_y [expr {($partition_top + [$die yMax] / double($dbu)) / 2.0}]
puts [format "htree: root at %.3f %.3f, north band from %.3f to %.3f um" \
    $root_x $root_y $partition_top [expr {[$die yMax] / double($dbu)}]]

# Branch paths
# Every branch has the same stage count and, as near as it can, the longest
# branch's stage length, so each branch has the same cells and wire and the
# taps stay matched at every corner. A short branch zigzags along the band
# to reach that length (the engine's branch is the matched-delay one).
set longest 0.0
foreach tap $taps {
    set longest [expr {max($longest, abs([lindex $tap 2] - $root_x))}]
}
set stage_length [expr {$longest / $htree_stages}]
set die_width [expr {[$die xMax] / double($dbu)}]

proc reach {path} {
    set sum 0.0
    foreach point $path {
        set sum [expr {$sum + abs($point)}]
    }
    return $sum
}

proc branch_path {distance} {
    set stages $::htree_stages
    set step $::stage_length
    # Even steps straight to the tap
    set path {}
    for {set i 1} {$i <= $stages} {incr i} {
        lappend path [expr {$distance * $i / double($stages)}]
    }
    set best_error [expr {abs(abs($distance) / $stages - $step)}]
    set best $path
    set best_reach [reach $path]
    # Zigzags of full steps, the last step taking the rest. Of two as good,
    # the one that keeps nearer the root is taken, since the band over the
    # engine is the least crowded.
    for {set signs 0} {$signs < (1 << ($stages - 1))} {incr signs} {
        set position 0.0
        set path {}
        for {set i 0} {$i < $stages - 1} {incr i} {
            set position [expr {$position + (($signs >> $i) & 1 ? $step : -$step)}]
            lappend path $position
        }
        lappend path $distance
        set error [expr {abs(abs($distance - $position) - $step)}]
        set inside 1
        foreach point $path {
            set x [expr {$::root_x + $point}]
            if {$x < 2.0 || $x > $::die_width - 2.0} {
                set inside 0
            }
        }
        if {!$inside || $error > $best_error + 1e-6} continue
        if {$error < $best_error - 1e-6 || [reach $path] < $best_reach} {
            set best_error $error
            set best $path
            set best_reach [reach $path]
        }
    }
    return $best
}

# The first stage of every branch stands at the clock pin, which drives
# nothing else once the top's registers have moved to their zones.
set htree_buffers {}
set htree_nets {}
foreach tap $taps {
    lassign $tap name pin tap_x tap_y
    set path [branch_path [expr {$tap_x - $root_x}]]
    set net [add_buffer htree_${name}_0 $root_x $band_y $clock_net]
    lappend htree_nets $net
    set previous_x $root_x
    set stage 1
    set lengths {}
    foreach point $path {
        set x [expr {$root_x + $point}]
        lappend lengths [format %.1f [expr {abs($x - $previous_x)}]]
        set previous_x $x
        set feed $net
        set net [add_buffer htree_${name}_$stage $x $band_y $net]
        lappend htree_nets $net
        incr stage
    }

    # The last stage's net drives the partition pin alone
    $pin disconnect
    $pin connect $net

    # Every branch also feeds one zone driver beside its last stage, so each
    # last stage sees the same load whatever zones hang on the branch.
    dict set feed_of $name [add_buffer htree_${name}_zones $tap_x [expr {$band_y + 0.54}] $feed]
    lappend htree_nets [dict get $feed_of $name]
    dict set tap_x_of $name $tap_x
    puts [format "htree: %s tap at %.3f um, stage lengths %s um" $name $tap_x [join $lengths " "]]
}

# Zones of the top's own clk registers
# A fenced register belongs to its fence's zone (a mesh adapter or a
# station channel), any other to the zone of the tap nearest to it.
proc nearest_tap {x} {
    set nearest ""
    set nearest_distance 1e9
    dict for {name tap_x} $::tap_x_of {
        if {abs($x - $tap_x) < $nearest_distance} {
            set nearest_distance [expr {abs($x - $tap_x)}]
            set nearest $name
        }
    }
    return $nearest
}

set zone_iterms {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match htree_* [$inst getName]]} continue
    lassign [center_of [$inst getBBox]] x y
    set region [$inst getRegion]
    set zone [expr {$region ne "NULL" ? [$region getName] : "near_[nearest_tap $x]"}]
    dict lappend zone_iterms $zone $iterm
    dict lappend zone_x $zone $x
    dict lappend zone_y $zone $y
}

# A zone of a few free registers joins the zone whose middle is nearest,
# rather than taking a delay chain of its own.
set smallest_zone 32
dict for {zone iterms} $zone_iterms {
    set xs [dict get $zone_x $zone]
    dict set zone_middle $zone [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
dict for {zone iterms} $zone_iterms {
    if {[llength $iterms] >= $smallest_zone} continue
    set nearest ""
    set nearest_distance 1e9
    dict for {other middle} $zone_middle {
        if {$other eq $zone || ![dict exists $zone_iterms $other]} continue
        if {[llength [dict get $zone_iterms $other]] < $smallest_zone} continue
        set distance [expr {abs($middle - [dict get $zone_middle $zone])}]
        if {$distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    dict lappend zone_iterms $nearest {*}$iterms
    dict lappend zone_x $nearest {*}[dict get $zone_x $zone]
    dict lappend zone_y $nearest {*}[dict get $zone_y $zone]
    dict unset zone_iterms $zone
    puts "htree: zone $zone of [llength $iterms] registers joins $nearest"
}

# Sub-taps
# Each zone's sub-tap stands at the middle of its registers and is fed by
# the zone driver of the branch nearest to it.
set subtap_nets {}
dict for {zone iterms} $zone_iterms {
    set xs [dict get $zone_x $zone]
    set ys [dict get $zone_y $zone]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set branch [nearest_tap $x]
    set subtap [add_buffer htree_${zone}_subtap $x $y [dict get $feed_of $branch]]
    lappend subtap_nets $subtap
    dict set branch_of $zone $branch
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $subtap
        dict lappend zone_pins_of $zone "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts [format "htree: zone %s, %d registers, sub-tap at %.1f %.1f um on the %s branch" \
        $zone [llength $iterms] $x $y $branch]
}

# Legal sites in the band, then the tree stays where it is
join_fences
detailed_placement
foreach inst $htree_buffers {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $htree_buffers {get_cells [$inst getName]}]

# Trunk on M6 and drops on M7, at double width and spacing, and the zone
# drivers' nets to their sub-taps alike
set htree_net_names [lmap net $htree_nets {$net getName}]
create_ndr -name htree_wide -width *2 -spacing *2
foreach name $htree_net_names {
    assign_ndr -ndr htree_wide -net $name
}
set_dont_touch [get_nets $htree_net_names]
set htree_subtap_names [lmap net $subtap_nets {$net getName}]

# Layers and lengths of the tree nets take the router's own commands,
# which stand in a hook of the tools folder.
if {[info exists ::env(HTREE_ROUTING_HOOK)]} {
    source $::env(HTREE_ROUTING_HOOK)
}
