# A buffer at every port that meets logic

# Sign-off wants a buffer or pad between each switching port and the
# logic, where a flop or an SRAM at the pin also serves. Synthesis put
# reset AND gates straight on a few inputs, and a scan_out pin can share
# its net with logic, so those nets get a buffer. An input whose nearest
# load stands far from its pin gets one at the pin too, because the port's
# own driver then reached its first buffer with 623 ps of slew in the
# engine. The clock port is left to the tree.
# A partition's pin stands in for a buffer inside a partition, where the
# partition's own ports are judged, but not at the top, whose sign-off
# reads the partitions as Liberty views.
proc is_port_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {![info exists ::port_buffer_at_partitions] || !$::port_buffer_at_partitions}]
    }
    regexp {^(BUF|HB|SDF|DFF)} [$master getName]
}

proc port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc nearest_load {bterm net} {
    set box [$bterm getBBox]
    set nearest inf
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set nearest [expr {min($nearest, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
        }
    }
    return $nearest
}

proc buffer_bare_ports {buffer_cell reach {clocks clk}} {
    set block [ord::get_db_block]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clocks} continue
        set bare 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {![is_port_buffer [$iterm getInst]]} {
                    set bare 1
                }
            }
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set driver [port_driver $net]
            set bare [expr {$loads > 0 || ($driver ne "NULL" && [[$driver getMaster] isBlock] && ![is_port_buffer $driver])}]
        } elseif {[nearest_load $bterm $net] > $reach * 1000} {
            set bare 1
        }
        if {$bare && [llength [$net getITerms]]} {
            lappend buffered [$bterm getName] [$net getName]
        }
    }
    foreach {port net} $buffered {
        set box [[$block findBTerm $port] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        insert_buffer -buffer_cell $buffer_cell -net $net -location $location \
            -buffer_name port_buffer -net_name port_buffer
    }
    puts "ports: [expr {[llength $buffered] / 2}] ports buffered: [lrange [lmap {port net} $buffered {set port}] 0 19]"
}

if {[info exists port_buffer_clocks]} {
    buffer_bare_ports $port_buffer_cell $port_buffer_reach $port_buffer_clocks
} else {
    buffer_bare_ports $port_buffer_cell $port_buffer_reach
}

# The top's fences take their new buffers before legalization
if {[llength [info commands join_fences]]} {
    join_fences
}
detailed_placement
