# A buffer at every port that meets logic

# Sign-off wants a buffer or pad between each switching port and the
# logic. Synthesis put reset AND gates straight on a few inputs, and the
# last flop of a chain drives its scan_out pin, so those nets get one.
proc is_port_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![is_port_buffer [$iterm getInst]]} {
                set bare 1
            }
        }
        if {$bare && [llength [$net getITerms]]} {
            lappend buffered [$bterm getName] [$net getName]
        }
    }
    foreach {port net} $buffered {
        insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name port_buffer -net_name port_buffer
    }
    puts "ports: [expr {[llength $buffered] / 2}] ports buffered: [lmap {port net} $buffered {set port}]"
}

buffer_bare_ports $port_buffer_cell
detailed_placement
