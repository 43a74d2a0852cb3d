# Clock tree helpers: SRAM clock pins, leaf nets and insertion figures

# SRAM clock pins, by the macros' own pin names
set macro_clock_pins {clk rclk wclk}

# An ICGx1 drives an SRAM clock pin (25 fF) with 287 ps of slew at SS, and
# this gate with 52 ps.
set sram_gate_cell ICGx5_ASAP7_75t_L

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net before the tree is
# built and join the register tree after it. Where a clock gate drives an
# SRAM clock pin alone, the gate's clock pin leaves instead, and the SRAM
# pin stays on the gate.
proc detach_macro_clocks {} {
    set detached {}
    set gated 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $::macro_clock_pins} continue
            set sram_pin [list [$inst getName] [[$iterm getMTerm] getName]]
            set gate [net_driver $net]
            if {$gate ne "NULL" && [regexp {^ICG} [[$gate getMaster] getName]]} {
                if {[llength [$net getITerms]] != 2} {
                    error "clock: gate [$gate getName] drives more than the SRAM pin [join $sram_pin /]"
                }
                set iterm [$gate findITerm CLK]
                set net [$iterm getNet]
                lappend detached [list [$gate getName] CLK [$net getName] {*}$sram_pin]
                replace_cell [$gate getName] $::sram_gate_cell
                incr gated
            } else {
                lappend detached [list {*}$sram_pin [$net getName] {*}$sram_pin]
            }
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] SRAM clock pins taken off the tree, $gated of them by their gates"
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc inst_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# An SRAM clock pin loads 25 fF, more than a whole leaf of flops, so it
# never joins a leaf net. Each pin, or the gate in front of it, gets a
# buffer of its own at the leaf level, fed by the net that feeds the
# nearest leaf buffer of its old net. The buffer is balanced at the SRAM pin.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set buffers {}
    foreach entry $detached {
        lassign $entry inst_name pin_name root_name sram_name sram_pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set best NULL
        set best_distance inf
        foreach net [leaf_nets $root_name] {
            set box [[net_driver $net] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "clock: no register leaf under $root_name for $inst_name/$pin_name"
        }
        set leaf_buffer [net_driver $best]
        $iterm connect [inst_input_net $leaf_buffer]
        set pin [get_pins [get_full_name [get_cells $inst_name]]/$pin_name]
        set sram_pin [get_pins [get_full_name [get_cells $sram_name]]/$sram_pin_name]
        lappend buffers [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_macro -net_name clock_macro] \
            $sram_pin [expr {$inst_name eq $sram_name ? "" : $inst_name}]
    }
    puts "clock: [expr {[llength $buffers] / 3}] SRAM clock pins on buffers of their own at the leaf level"
    return $buffers
}

# Each SRAM clock buffer takes the size whose arrival at the slow corner
# comes closest to the registers' mean. A gated SRAM pin may come closer
# with its gate on the buffer's input net and no buffer, since the gate
# adds a buffer's delay of its own.
proc balance_macro_clocks {buffers sizes} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set mean [lindex [clock_arrivals ss [register_clock_pins]] 1]
    foreach {buffer pin gate_name} $buffers {
        set best {}
        foreach size $sizes {
            replace_cell $buffer $size
            estimate_parasitics -placement
            set arrival [lindex [clock_arrivals ss [list $pin]] 1]
            if {![llength $best] || abs($arrival - $mean) < abs([lindex $best 1] - $mean)} {
                set best [list $size $arrival]
            }
        }
        replace_cell $buffer [lindex $best 0]

        # insert_buffer gives the timer's instance, not its name
        set buffer_inst [$block findInst [get_full_name $buffer]]
        if {$gate_name ne ""} {
            set gate_clock [[$block findInst $gate_name] findITerm CLK]
            set buffer_net [$gate_clock getNet]
            $gate_clock disconnect
            $gate_clock connect [inst_input_net $buffer_inst]
            estimate_parasitics -placement
            set arrival [lindex [clock_arrivals ss [list $pin]] 1]
            if {abs($arrival - $mean) < abs([lindex $best 1] - $mean)} {
                set best [list "its gate alone" $arrival]
                foreach iterm [$buffer_inst getITerms] {
                    $iterm disconnect
                }
                odb::dbInst_destroy $buffer_inst
                odb::dbNet_destroy $buffer_net
            } else {
                $gate_clock disconnect
                $gate_clock connect $buffer_net
            }
        }
        puts [format "clock: %s on %s at %.1f ps, registers %.1f ps" [get_full_name $pin] {*}$best $mean]
    }
    estimate_parasitics -placement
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

# Flop clock pins, named CLK in every ASAP7 flop
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::macro_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc slow_insertion {} {
    estimate_parasitics -placement
    lindex [clock_arrivals ss [register_clock_pins]] 1
}

# Mean register insertion at the slow corner in a clock tree report
proc reference_insertion {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^ss\s+registers\s+\d+\s+([0-9.]+)} $text -> mean]} {
        error "clock: no slow-corner register insertion in $file"
    }
    return $mean
}

# Buffers after the clock port until the mean insertion at the slow corner
# is within the tolerance of the target. One buffer moves it by 15 to 25 ps,
# so the last two take the pair of sizes that comes closest.
proc add_root_delay {target tolerance sizes} {
    set insertion [slow_insertion]
    puts [format "clock: insertion at ss %.1f ps before root delay, target %.1f ps" $insertion $target]

    # A gap under one delay cell is closed by a smaller first buffer of the
    # tree, where the level lists sizes for it (clock_root_trims)
    if {[info exists ::clock_root_trims] && $target - $insertion > $tolerance} {
        set loads [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]
        if {[llength $loads] == 1} {
            set first [lindex [get_cells [[[lindex $loads 0] getInst] getName]] 0]
            set best [list [get_property $first ref_name] $insertion]
            foreach size $::clock_root_trims {
                replace_cell $first $size
                set trial [slow_insertion]
                if {abs($trial - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $size $trial]
                }
            }
            lassign $best size insertion
            replace_cell $first $size
            puts [format "clock: first buffer %s, insertion at ss %.1f ps" $size $insertion]
        }
    }

    set added {}
    while {$target - $insertion > $tolerance} {
        set root_net [[[ord::get_db_block] findBTerm clk] getNet]
        lappend added [insert_buffer -buffer_cell [lindex $sizes 0] -net [$root_net getName] \
            -buffer_name clock_root_delay -net_name clock_root_delay]
        set best {}
        set last [lrange $added end-1 end]
        foreach first_size [expr {[llength $last] > 1 ? $sizes : [list {}]}] {
            if {$first_size ne ""} {
                replace_cell [lindex $last 0] $first_size
            }
            foreach size $sizes {
                replace_cell [lindex $last end] $size
                set insertion [slow_insertion]
                if {![llength $best] || abs($insertion - $target) < abs([lindex $best 2] - $target)} {
                    set best [list $first_size $size $insertion]
                }
            }
        }
        lassign $best first_size size insertion
        if {$first_size ne ""} {
            replace_cell [lindex $last 0] $first_size
        }
        replace_cell [lindex $last end] $size
        set insertion [slow_insertion]
    }
    puts [format "clock: root delay cells %s, insertion at ss %.1f ps" \
        [lmap buffer $added {get_property $buffer ref_name}] $insertion]
    if {abs($insertion - $target) > $tolerance} {
        error [format "clock: insertion %.1f ps misses the target of %.1f ps by over %.1f ps" $insertion $target $tolerance]
    }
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
