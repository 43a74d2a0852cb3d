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

proc view_insertion {partition {slew 0.0} {corner ss}} {
    set channel [open $::env(BUILD_DIR)/$partition/abstract/${partition}_${corner}.lib]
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

# Zones balanced on extracted wires, at SS and FF together
# The trees priced on the global route put zones up to 50 ps from their
# partitions' flops once routed (mesh adapter 1 ahead of the port registers'
# mean at SS), so each zone is set again on the extracted wires. A zone
# takes or loses a delay buffer at the head of its chain, or one chain
# buffer moves one Vt step, whichever brings the larger of its two errors
# (late at SS, early at FF) down the most, until nothing does.
set vt_steps {_R _L _SL}

# The views' own tree paths take the constraints' OCV derates, late at SS
# and early at FF, as the partitions' flops do in flat timing.
set view_derates {1.05 0.95}

proc zone_errors {pins targets} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $pins]
    list [expr {$late / $count - [lindex $targets 0]}] [expr {$early / $count - [lindex $targets 1]}]
}

proc zone_cost {errors} {
    expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}
}

proc swap_vt {inst step} {
    regexp {^(.*_ASAP7_75t)(_\w+)$} [[$inst getMaster] getName] -> base vt
    set index [expr {[lsearch $::vt_steps $vt] + $step}]
    if {$index < 0 || $index >= [llength $::vt_steps]} {
        return 0
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $base[lindex $::vt_steps $index]]
    $inst setDoNotTouch $dont_touch
    return 1
}

# A move applied or taken back, or 0 where the move does not apply
proc zone_move {zone move {undo 0}} {
    set chain [delay_chain $zone]
    switch $move {
        add {
            if {$undo} {return [remove_delay $zone]}
            add_delay $zone BUFx12f_ASAP7_75t_R
            return 1
        }
        remove {
            if {$undo} {
                add_delay $zone $::removed_master
                return 1
            }
            if {![llength $chain]} {return 0}
            set ::removed_master [[[lindex $chain 0] getMaster] getName]
            return [remove_delay $zone]
        }
        faster - slower {
            set step [expr {$move eq "faster" ? 1 : -1}]
            if {$undo} {
                return [swap_vt $::swapped_buffer [expr {-$step}]]
            }
            # The slowest buffer speeds up first, the fastest slows first
            set order [lmap inst $chain {list $inst [lsearch $::vt_steps [regsub {^.*_ASAP7_75t} [[$inst getMaster] getName] {}]]}]
            foreach entry [lsort -integer -index 1 [expr {$step > 0 ? "-increasing" : "-decreasing"}] $order] {
                if {[swap_vt [lindex $entry 0] $step]} {
                    set ::swapped_buffer [lindex $entry 0]
                    return 1
                }
            }
            return 0
        }
    }
}

proc balance_zones_at_corners {stage} {
    dict for {zone entry} [find_zones] {
        lassign $entry branch pins
        set partition [[[[ord::get_db_block] findInst $branch] getMaster] getName]
        set tap [get_pins $branch/clk]
        set targets [list \
            [expr {[get_property $tap arrival_max_rise] + \
                [lindex $::view_derates 0] * [view_insertion $partition [get_property $tap slew_max_rise] ss]}] \
            [expr {[get_property $tap arrival_min_rise] + \
                [lindex $::view_derates 1] * [view_insertion $partition [get_property $tap slew_min_rise] ff]}]]
        set sample {}
        for {set i 0} {$i < [llength $pins]} {incr i 4} {
            lappend sample [get_pins [lindex $pins $i]]
        }
        set initial [zone_errors $sample $targets]
        set cost [zone_cost $initial]
        set moves {}
        while {[llength $moves] < 24} {
            set best ""
            set best_cost $cost
            foreach move {add remove faster slower} {
                if {![zone_move $zone $move]} continue
                set trial [zone_cost [zone_errors $sample $targets]]
                zone_move $zone $move 1
                if {$trial < $best_cost - 0.5} {
                    set best $move
                    set best_cost $trial
                }
            }
            if {$best eq ""} break
            zone_move $zone $best
            set cost $best_cost
            lappend moves $best
        }
        set final [zone_errors $sample $targets]
        set vts [lmap inst [delay_chain $zone] {regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}}]
        puts [format "%s: zone %s off its partition by %+.1f ps at SS and %+.1f ps at FF, now %+.1f and %+.1f with %d delay buffers (%s)" \
            $stage $zone {*}$initial {*}$final [llength $vts] [join $vts " "]]
    }
}
