# A buffer at every port that meets logic

# Sign-off wants a buffer or pad between each switching port and the
# logic, where a flop or an SRAM at the pin also serves. Synthesis put
# reset AND gates straight on a few inputs, and a scan_out pin can share
# its net with logic, so those nets get a buffer. The clock port is left to
# the tree.
proc is_port_buffer {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(BUF|HB|SDF|DFF)} [$master getName]]}
}

proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} continue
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
            set bare [expr {$loads > 0}]
        }
        if {$bare && [llength [$net getITerms]]} {
            lappend buffered [$bterm getName] [$net getName]
        }
    }
    foreach {port net} $buffered {
        insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name port_buffer -net_name port_buffer
    }
    puts "ports: [expr {[llength $buffered] / 2}] ports buffered: [lrange [lmap {port net} $buffered {set port}] 0 19]"
}

buffer_bare_ports $port_buffer_cell
detailed_placement
