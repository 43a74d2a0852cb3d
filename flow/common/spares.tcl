# Spare cells for metal-only ECOs

# One cluster: a tie cell holds every input low, the clock pin too
set spare_masters {
    INVx2_ASAP7_75t_R
    BUFx4_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Points along every row, clear of macros, partitions and fences
proc spare_candidates {pitch keepout} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        }
    }

    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax] - $keepout} {incr x $pitch} {
            set clear 1
            foreach obstacle $boxes {
                lassign $obstacle x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Farthest-point choice, so that the clusters spread evenly over the rows
proc spread_points {points count} {
    if {[llength $points] < $count} {
        error "spares: [llength $points] free points for $count clusters"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

    set distances {}
    foreach point $points {
        lassign $point x y
        lappend distances [expr {hypot($x - $center_x, $y - $center_y)}]
    }
    set first [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set chosen [list [lindex $points $first]]
    set distances {}
    foreach point $points {
        lassign $point x y
        lassign [lindex $chosen 0] cx cy
        lappend distances [expr {hypot($x - $cx, $y - $cy)}]
    }

    while {[llength $chosen] < $count} {
        set far [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
        set next [lindex $points $far]
        lappend chosen $next
        lassign $next cx cy
        set index 0
        foreach point $points {
            lassign $point x y
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < [lindex $distances $index]} {
                lset distances $index $distance
            }
            incr index
        }
    }
    return $chosen
}

proc place_spare_cells {clusters report} {
    global spare_masters spare_tie_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set micron [$block getDbUnitsPerMicron]

    set points [spread_points [spare_candidates [expr {20 * $micron}] [expr {2 * $micron}]] $clusters]
    set count 0
    set area 0.0
    set cluster 0
    foreach point $points {
        lassign $point x y
        set tie_master [$db findMaster $spare_tie_master]
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
        set tie_net [odb::dbNet_create $block spare_${cluster}_low]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set cells [list $tie]

        set offset [$tie_master getWidth]
        foreach name $spare_masters {
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_[string tolower [lindex [split $name _] 0]]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            # Flops stay free for the tree builder, which stops on a dont_touch flop
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            set offset [expr {$offset + [$master getWidth]}]
            lappend cells $inst
        }
        $tie_net setDoNotTouch 1

        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
            incr count
        }
        incr cluster
    }
    global_connect

    set file [open $report w]
    puts $file "spare_clusters $cluster"
    puts $file "spare_cells $count"
    puts $file [format "spare_area_um2 %.3f" $area]
    foreach point $points {
        puts $file [format "cluster %.3f %.3f" [expr {[lindex $point 0] / double($micron)}] [expr {[lindex $point 1] / double($micron)}]]
    }
    close $file
    puts [format "spares: %d cells in %d clusters, %.2f um2" $count $cluster $area]
}
