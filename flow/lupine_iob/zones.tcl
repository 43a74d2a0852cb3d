# Zones of the top's registers: their delay chains, balanced to the partitions' mean insertion

# Mean insertion of a partition at the slow corner: midway between the
# view's shortest and longest clock tree paths, at the slew that the tap
# gives its clock pin
proc tree_path {text kind slew} {
    if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        error "zones: no ${kind}_clock_tree_path in the view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(%s\)[^\x7d]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "zones: no index of $template in the view"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1} {incr i} {
        if {$slew <= [lindex $index $i]} break
    }
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc view_insertion {partition {slew 0.0}} {
    set channel [open $::env(BUILD_DIR)/$partition/abstract/${partition}_ss.lib]
    set text [read $channel]
    close $channel
    expr {([tree_path $text min $slew] + [tree_path $text max $slew]) / 2.0}
}

# A placed view has no tree, and its clock pin carries every flop
proc views_have_trees {} {
    foreach partition $::partitions {
        if {[view_insertion $partition] == 0} {
            return 0
        }
    }
    return 1
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Zones as the database holds them: the branch of each sub-tap, and the
# register clock pins behind it through buffers
proc zone_registers {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc find_zones {} {
    set zones {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^htree_(.+)_subtap$} [$inst getName] -> zone]} continue
        set branch ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^htree_(.+)_zones$} [[$iterm getInst] getName] -> branch]} break
        }
        if {$branch eq ""} {
            error "zones: no zone driver for $zone"
        }
        dict set zones $zone [list $branch [zone_registers [[$inst findITerm Y] getNet]]]
    }
    return $zones
}

# Delay chain behind a sub-tap, newest buffer first
proc delay_chain {zone} {
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst htree_${zone}_subtap] findITerm Y] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match "htree_${zone}_delay*" [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
}

proc add_delay {zone cell} {
    set block [ord::get_db_block]
    set subtap [$block findInst htree_${zone}_subtap]
    set net [[$subtap findITerm Y] getNet]
    set index 0
    while {[$block findInst htree_${zone}_delay$index] ne "NULL"} {
        incr index
    }
    set name htree_${zone}_delay$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set box [$subtap getBBox]
    $inst setLocation [expr {[$box xMax] + 1000}] [$box yMin]
    $inst setPlacementStatus PLACED
    # The net takes a name of its own: a netlist reader refuses a cell and a
    # net of one name
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
            $load disconnect
            $load connect $output
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
}

proc remove_delay {zone} {
    set chain [delay_chain $zone]
    if {![llength $chain]} {
        return 0
    }
    set inst [lindex $chain 0]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

# Each zone gets or loses whole delay buffers until its mean arrival is
# within half a buffer of its partition's flops, which sit the view's mean
# insertion behind the partition's clock pin. A zone that would turn back
# stops where it is. The scripts before and after each change bring the
# placement and the wire estimate up to date.
proc balance_zones {stage before after {cell BUFx12f_ASAP7_75t_R}} {
    dict for {zone entry} [find_zones] {
        lassign $entry branch pins
        set partition [[[[ord::get_db_block] findInst $branch] getMaster] getName]
        set tap [get_pins $branch/clk]
        set target [expr {[get_property $tap arrival_max_rise] + \
            [view_insertion $partition [get_property $tap slew_max_rise]]}]
        set initial [mean_arrival $pins]
        set step 20.0
        set direction 0
        set changes 0
        while {$changes < 40} {
            set start [mean_arrival $pins]
            set early [expr {$target - $start}]
            if {$early > $step / 2.0 && $direction >= 0} {
                uplevel #0 $before
                add_delay $zone $cell
                set direction 1
            } elseif {$early < -$step / 2.0 && $direction <= 0 && [llength [delay_chain $zone]]} {
                uplevel #0 $before
                remove_delay $zone
                set direction -1
            } else {
                break
            }
            uplevel #0 $after
            set step [expr {max(5.0, abs([mean_arrival $pins] - $start))}]
            incr changes
        }
        puts [format "%s: zone %s target %.1f ps, %d registers from %.1f to %.1f ps, %d delay buffers" \
            $stage $zone $target [llength $pins] $initial [mean_arrival $pins] [llength [delay_chain $zone]]]
    }
}
