# Clock tree helpers: SRAM clock pins, leaf nets and insertion figures

# SRAM clock pins, by the macros' own pin names
set macro_clock_pins {clk rclk wclk}

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net before the tree is
# built and join the register tree after it.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $::macro_clock_pins} continue
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] SRAM clock pins taken off the tree"
    return $detached
}

proc is_tree_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|CLKBUF)} [$master getName]]}
}

# Nets under a root net, through buffers only, that drive register clock
# pins. Nets behind clock gates are left out.
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set feeds_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
                set feeds_register 1
            }
        }
        if {$feeds_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# Each SRAM clock pin joins the leaf net of its old net whose driver stands
# nearest, so it is clocked with the flops around it.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry inst_name pin_name root_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance inf
        foreach net [leaf_nets $root_name] {
            lassign [net_driver_center $net] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: no register leaf under $root_name for $inst_name/$pin_name"
        }
        $iterm connect $best
        puts [format "clock: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
            [expr {$best_distance / 1000.0}]]
    }
}

# Clock arrival at register and SRAM clock pins, midway between early and
# late, for one corner: count, mean, least and most, in ps
proc clock_arrivals {scene pins} {
    set values {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend values [expr {($early + $late) / 2}]
        }
    }
    if {![llength $values]} {
        error "clock: no arrival found at [llength $pins] pins in scene $scene"
    }
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [get_cells -quiet -filter "is_macro"] {
        foreach name $::macro_clock_pins {
            set pin [get_pins -quiet [get_full_name $inst]/$name]
            if {[llength $pin]} {
                lappend pins {*}$pin
            }
        }
    }
    return $pins
}

# Insertion and spread at the registers and SRAMs of each corner
proc write_clock_report {file} {
    set channel [open $file w]
    puts $channel [format "%-6s %-9s %7s %9s %9s %9s %9s" scene sinks count mean_ps min_ps max_ps spread_ps]
    set registers [register_clock_pins]
    set macros [macro_clock_pins]
    foreach scene [lmap corner [sta::scenes] {$corner name}] {
        foreach {kind pins} [list registers $registers srams $macros] {
            if {![llength $pins]} continue
            lassign [clock_arrivals $scene $pins] count mean low high
            puts $channel [format "%-6s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $scene $kind $count $mean $low $high [expr {$high - $low}]]
        }
    }
    close $channel
    report_clock_skew >> $file
    report_clock_latency >> $file
}
