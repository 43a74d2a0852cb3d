# Fence membership of cells that the flow adds or that synthesis left unnamed

# A partition pin or port by a fence's edge
proc beside_fence {region box} {
    set fence [lindex [$region getBoundaries] 0]
    set reach 1000
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x >= [$fence xMin] - $reach && $x <= [$fence xMax] + $reach && \
        $y >= [$fence yMin] - $reach && $y <= [$fence yMax] + $reach}
}

proc center_point {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hold buffers only: the repair's own buffers on a long net stand along it
# on purpose, and taken to its far end they left the bank pins to drive
# 130 um alone (622 slew pins at SS).
proc movable_buffer {inst} {
    set master [$inst getMaster]
    expr {[$inst getRegion] eq "NULL" && ![$master isBlock] && ![$inst isFixed] && ![$inst isDoNotTouch] && \
        [regexp {^(BUF|HB)} [$master getName]] && [string match hold* [$inst getName]]}
}

# The far ends of a hold buffer outside every fence: the loads past it and
# past any such buffers after it, as {pin box, region or NULL, is a partition pin}
proc buffer_ends {inst} {
    set ends {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list [$bterm getBBox] NULL 1]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[movable_buffer $load]} {
                lappend queue [[$load findITerm Y] getNet]
            } else {
                lappend ends [list [$iterm getBBox] [$load getRegion] [[$load getMaster] isBlock]]
            }
        }
    }
    return $ends
}

# The fence of the cell that drives a hold buffer, through any hold
# buffers ahead of it
proc buffer_source_region {inst} {
    for {set step 0} {$step < 50} {incr step} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![movable_buffer $driver]} {
            return [expr {$driver eq "NULL" ? "NULL" : [$driver getRegion]}]
        }
        set inst $driver
    }
    return NULL
}

# Hold buffers whose loads all lie in one fence, or at the partition pins
# and ports beside the fence that drives them, join that fence at their
# loads. The repair places them as cells outside every fence, so the
# legalizer had put the hold buffers of the stations' inputs and of their
# engine outputs in the bands and the south rows, up to 90 um from their
# loads, at up to 628 ps of slew.
proc join_boundary_buffers {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {![movable_buffer $inst]} continue
        set ends [buffer_ends $inst]
        set region NULL
        foreach end $ends {
            if {[lindex $end 1] ne "NULL"} {
                set region [lindex $end 1]
                break
            }
        }
        if {$region eq "NULL"} {
            set region [buffer_source_region $inst]
        }
        if {$region eq "NULL"} continue
        set points {}
        foreach end $ends {
            lassign $end box end_region partition_pin
            if {$end_region ne $region && !($partition_pin && [beside_fence $region $box])} {
                set points {}
                break
            }
            lappend points [center_point $box]
        }
        if {![llength $points]} continue
        set fence [lindex [$region getBoundaries] 0]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $inst setLocation [expr {min(max($x, [$fence xMin]), [$fence xMax] - 1000)}] \
            [expr {min(max($y, [$fence yMin]), [$fence yMax] - 270)}]
        $region addInst $inst
        incr joined
    }
    puts "fences: $joined hold buffers that feed one fence joined it"
}
