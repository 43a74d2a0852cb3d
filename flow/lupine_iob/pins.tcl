# Top pins

lassign [die_size] die_width die_height

# Mesh ports on the north edge over their bank, and the fabric port on the
# south edge under the engine, each on M5 straight over its partition pin
proc place_over {inst pin_prefix port_prefix edge} {
    lassign [die_size] die_width die_height
    set y [expr {$edge eq "north" ? $die_height : 0}]
    set placed 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match ${pin_prefix}* $pin]} continue
        set port $port_prefix[string range $pin [string length $pin_prefix] end]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
        incr placed
    }
    if {!$placed} {
        error "pins: no ${pin_prefix} pins on [$inst getName]"
    }
}

foreach bank $banks index {0 1 2 3} {
    place_over $bank mesh_ mesh${index}_ north
}
place_over $engine fab_ fab_ south

# Clock at the north-edge midpoint
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Register port, resets, test controls and scan on the west edge
set west [ports_matching {reg_* rst_n test_mode scan_en scan_in* scan_out*}]
set room [expr {($die_height - 4.0) / ([llength $west] * [track_pitch M6])}]
place_edge_row $west west M6 2.0 [expr {$die_height - 2.0}] [expr {max(2, min(8, int($room)))}]

check_all_pins_placed
