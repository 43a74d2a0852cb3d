# Scan insertion by odb: flop swap after the floorplan, stitching by location after a first placement

# ASAP7 has one scan twin for each plain rising-edge flop. SDFH has only QN,
# and with SE low it stores D exactly as DFFHQN does, so the swap keeps the
# function and each chain inverts at every stage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_plain_flop {master_name} {
    regexp {^(DFF|DHL|DLL)} $master_name
}

# Cell area with every plain flop counted as its scan twin
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $area
}

# The scan twin has more pins, which dbInst swapMaster refuses, so the flop
# is made anew under its own name on the same nets and in the same fence.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$replacement findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
        $region addInst $replacement
    }
    return $replacement
}

proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        set twin [scan_twin $name]
        if {$twin eq ""} {
            if {[string match DFFASRH* $name]} {
                # No ASAP7 scan flop has an asynchronous reset. These are
                # the reset synchronizers, which test_mode bypasses.
                puts "scan: [$inst getName] ($name) stays off the chains"
            } elseif {[is_plain_flop $name]} {
                error "scan: [$inst getName] is a $name, which has no scan twin"
            }
            continue
        }
        set scan_flop [replace_master $inst [$db findMaster $twin]]
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: swapped $swapped flops to scan flops"
    return $swapped
}

# Clock port that a register's clock pin hangs on, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_flops_of_clock {clock_port} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_root [$inst findITerm CLK]] eq $clock_port} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut the flops into vertical strips of equal count, one per chain, and
# walk each strip in a serpentine of bands across its shorter side, so that
# consecutive flops stay close in a strip wider than it is tall as well.
proc order_chains {flops chain_count band_width} {
    set located {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $located $first $last]
        set xs [lmap entry $strip {lindex $entry 0}]
        set ys [lmap entry $strip {lindex $entry 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set banded {}
        foreach entry $strip {
            lassign $entry x y inst
            if {$wide} {
                lassign [list $y $x] x y
            }
            set band [expr {$y / $band_width}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend banded [list $band $key $inst]
        }
        set banded [lsort -integer -index 1 $banded]
        set banded [lsort -integer -index 0 $banded]
        lappend chains [lmap entry $banded {lindex $entry 2}]
    }
    return $chains
}

proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port_name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output from the chain's last flop. The RTL ties these low,
# so the tie cell and its net go once nothing else reads them.
proc drive_scan_out {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set readers 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {!$readers && ![llength [$old getBTerms]]} {
            foreach tie $ties {
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# A chain must not end on the first stage of a synchronizer, so the last
# flop that is none moves to the tail.
proc keep_synchronizer_off_tail {chain sync_pattern} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $sync_pattern [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "scan: every flop of a chain matches $sync_pattern"
    }
    set tail [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $tail]
}

proc stitch_chains {clock_port first_chain chain_count sync_pattern band_width report} {
    set flops [scan_flops_of_clock $clock_port]
    if {[llength $flops] < $chain_count} {
        error "scan: [llength $flops] flops on $clock_port for $chain_count chains"
    }
    set chains [order_chains $flops $chain_count $band_width]
    set channel [open $report a]
    for {set k 0} {$k < $chain_count} {incr k} {
        set index [expr {$first_chain + $k}]
        set chain [keep_synchronizer_off_tail [lindex $chains $k] $sync_pattern]
        set net [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        drive_scan_out "scan_out\[$index\]" $net
        puts $channel "chain $index clock $clock_port length [llength $chain] head [[lindex $chain 0] getName] tail [[lindex $chain end] getName]"
    }
    close $channel
    puts "scan: [llength $flops] flops on $clock_port in $chain_count chains from $first_chain"
}

# Every scan flop must sit on exactly one chain after stitching
proc check_unstitched {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            puts "scan: [$inst getName] is on no chain"
            incr loose
        }
    }
    if {$loose} {
        error "scan: $loose scan flops are on no chain"
    }
}
