# The scan_en tree, with a trunk along the north band and a branch for each fence and for the free registers

set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_branch_cell BUFx6f_ASAP7_75t_R
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_R

# A group takes at most this many loads within this half-perimeter (um)
set scan_enable_leaf_group {16 30.0}
set scan_enable_branch_group {6 150.0}

# Row and site size, where the floorplan's settings are not loaded
if {![info exists row_height]} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / 1000.0}]
    set row_height [expr {[$site getHeight] / 1000.0}]
}

# Rows kept in a fence
# Every fence keeps one strip free of other cells from the floorplan on, a
# row along the middle of a band or a column down the middle of a channel,
# where its scan_en buffers later stand without pushing any register aside.
# The strip is blocked in pieces between the fixed cells (taps) in it.
proc scan_enable_strip {region} {
    set box [lindex [$region getBoundaries] 0]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    if {$x1 - $x0 > $y1 - $y0} {
        set row [expr {floor(($y0 + $y1) / 2.0 / $::row_height) * $::row_height}]
        return [list [expr {$x0 + 1.0}] $row [expr {$x1 - 1.0}] [expr {$row + $::row_height}]]
    }
    set column [expr {round(($x0 + $x1) / 2.0 / $::site_width) * $::site_width}]
    set width [expr {20 * $::site_width}]
    return [list [expr {$column - $width / 2}] [expr {ceil($y0 / $::row_height) * $::row_height}] \
        [expr {$column + $width / 2}] [expr {floor($y1 / $::row_height) * $::row_height}]]
}

proc inside_strip {box strip} {
    lassign $strip x0 y0 x1 y1
    expr {[$box xMin] >= round($x0 * 1000) && [$box yMin] >= round($y0 * 1000) && \
        [$box xMax] <= round($x1 * 1000) && [$box yMax] <= round($y1 * 1000)}
}

proc keep_scan_enable_rows {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set strip [scan_enable_strip $region]
        lassign $strip x0 y0 x1 y1
        set along [expr {$x1 - $x0 > $y1 - $y0 ? 0 : 1}]
        set gaps {}
        foreach inst [$block getInsts] {
            if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set bx0 [expr {[$box xMin] / 1000.0}]
            set by0 [expr {[$box yMin] / 1000.0}]
            set bx1 [expr {[$box xMax] / 1000.0}]
            set by1 [expr {[$box yMax] / 1000.0}]
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                lappend gaps [expr {$along ? [list $by0 $by1] : [list $bx0 $bx1]}]
            }
        }
        set start [expr {$along ? $y0 : $x0}]
        set end [expr {$along ? $y1 : $x1}]
        set pieces 0
        foreach gap [concat [lsort -real -index 0 $gaps] [list [list $end $end]]] {
            set stop [lindex $gap 0]
            if {$stop - $start > 0.5} {
                set box [expr {$along ? [list $x0 $start $x1 $stop] : [list $start $y0 $stop $y1]}]
                odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * 1000)}}]
                incr pieces
            }
            set start [expr {max($start, [lindex $gap 1])}]
        }
        puts [format "scan_en: rows kept in %s at %.3f %.3f %.3f %.3f, %d pieces" [$region getName] {*}$strip $pieces]
    }
}

# The kept rows are freed once the tree is built
proc free_scan_enable_rows {} {
    set block [ord::get_db_block]
    set freed 0
    foreach region [$block getRegions] {
        set strip [scan_enable_strip $region]
        foreach blockage [$block getBlockages] {
            if {[inside_strip [$blockage getBBox] $strip]} {
                odb::dbBlockage_destroy $blockage
                incr freed
            }
        }
    }
    return $freed
}

# Loads of the enable, after the buffers that placement and repair put in
# are taken out
proc scan_enable_loads {root} {
    set loads {}
    set buffers {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {![$master isBlock] && [regexp {^INV} [$master getName]]} {
                error "scan_en: inverter [$inst getName] in the enable's tree"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    puts "scan_en: [llength $buffers] buffers taken out, [llength $loads] loads"
    return $loads
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Groups of at most limit items and span um, split at the median of the
# longer side
proc bisect {items limit span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $limit && $spread_x + $spread_y <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
    set groups [expr {max(2, int(ceil($count / double($limit))))}]
    set first [expr {max(1, int(round($count * ($groups / 2) / double($groups))))}]
    concat [bisect [lrange $sorted 0 $first-1] $limit $span] [bisect [lrange $sorted $first end] $limit $span]
}

proc centroid {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A fenced buffer stands in its fence's kept strip, nearest to its loads
proc into_strip {point strip} {
    lassign $point x y
    lassign $strip x0 y0 x1 y1
    list [expr {min(max($x, $x0), $x1 - 1.0)}] [expr {min(max($y, $y0), $y1 - $::row_height)}]
}

proc scan_enable_buffer {name cell point region loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign $point x y
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::scan_enable_cells $inst
    lappend ::scan_enable_nets $net
    return [$inst findITerm A]
}

# One branch: leaves over groups of loads, then levels over groups of
# buffers, by bisection. Returns the input pins of its top level.
proc scan_enable_branch {name region loads} {
    set strip [expr {$region ne "NULL" ? [scan_enable_strip $region] : ""}]
    set items [lmap iterm $loads {concat [pin_center $iterm] [list $iterm]}]
    lassign $::scan_enable_leaf_group limit span
    set cell $::scan_enable_leaf_cell
    set level 0
    while {1} {
        set groups [bisect $items $limit $span]
        if {$level > 0 && [llength $groups] == [llength $items]} break
        set next {}
        set index 0
        foreach group $groups {
            set point [centroid $group]
            if {$strip ne ""} {
                set point [into_strip $point $strip]
            }
            set input [scan_enable_buffer scan_enable_${name}_${level}_$index $cell $point $region \
                [lmap item $group {lindex $item 2}]]
            lappend next [concat $point [list $input]]
            incr index
        }
        puts [format "scan_en: branch %s level %d, %d buffers" $name $level [llength $next]]
        set items $next
        lassign $::scan_enable_branch_group limit span
        set cell $::scan_enable_branch_cell
        incr level
        if {[llength $items] <= $limit} break
    }
    return $items
}

proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set ::scan_enable_cells {}
    set ::scan_enable_nets {}

    # Root: the port buffer's output, else the port's own net
    set root [[$block findBTerm scan_en] getNet]
    foreach iterm [$root getITerms] {
        if {[string match port_buffer* [[$iterm getInst] getName]]} {
            set root [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set loads [scan_enable_loads $root]
    set freed [free_scan_enable_rows]
    if {$freed < [llength [$block getRegions]]} {
        error "scan_en: $freed kept pieces found for [llength [$block getRegions]] fences"
    }

    # Loads by fence, with the free registers and the partition pins as one more branch
    set groups {}
    foreach iterm $loads {
        set region [[$iterm getInst] getRegion]
        dict lappend groups [expr {$region eq "NULL" ? "free" : [$region getName]}] $iterm
    }
    set tops {}
    dict for {name members} $groups {
        set region [expr {$name eq "free" ? "NULL" : [$block findRegion $name]}]
        lappend tops {*}[scan_enable_branch $name $region $members]
    }

    # Trunk stops in the north band over every gap between partitions and
    # at both ends, where no fence stands. Each stop drives the next one and
    # the branch tops nearest to it.
    lassign [die_size] die_width die_height
    set edges [list 0.0]
    set partition_top 0.0
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
        set partition_top [expr {max($partition_top, [$box yMax] / 1000.0)}]
    }
    foreach span [lsort -real -index 0 $spans] {
        lappend edges {*}$span
    }
    lappend edges $die_width
    set stop_y [expr {floor(($partition_top + $die_height) / 2.0 / $::row_height) * $::row_height}]
    set stops {}
    foreach {x0 x1} $edges {
        lappend stops [expr {($x0 + $x1) / 2.0}]
    }
    set feeds [dict create]
    foreach top $tops {
        lassign $top x y input
        set nearest [lindex [lsort -real -index 1 [lmap stop $stops {list $stop [expr {abs($stop - $x)}]}]] 0 0]
        dict lappend feeds $nearest $input
    }
    set input_pin ""
    set index 0
    foreach stop [lsort -real -decreasing $stops] {
        set loads [expr {[dict exists $feeds $stop] ? [dict get $feeds $stop] : {}}]
        if {$input_pin ne ""} {
            lappend loads $input_pin
        }
        if {![llength $loads]} continue
        set input_pin [scan_enable_buffer scan_enable_trunk_$index $::scan_enable_trunk_cell \
            [list [expr {$stop - 0.5}] $stop_y] NULL $loads]
        incr index
    }
    $input_pin connect $root

    detailed_placement
    foreach inst $::scan_enable_cells {
        $inst setPlacementStatus FIRM
    }
    set_dont_touch [lmap inst $::scan_enable_cells {get_cells [$inst getName]}]
    set_dont_touch [lmap net $::scan_enable_nets {get_nets [$net getName]}]
    puts "scan_en: [llength $::scan_enable_cells] buffers in the tree, $index trunk stops"
}
