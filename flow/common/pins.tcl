# Pin rows along the die edges, on the pin layer's tracks

proc on_track {value offset pitch} {
    expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}
}

# Tracks of a layer across its preferred direction, as the floorplan made them
proc layer_tracks {layer} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set lines [$grid getGridY]
    } else {
        set lines [$grid getGridX]
    }
    list [expr {[lindex $lines 0] / 1000.0}] [expr {([lindex $lines 1] - [lindex $lines 0]) / 1000.0}]
}

proc track_pitch {layer} {
    lindex [layer_tracks $layer] 1
}

proc track_offset {layer} {
    lindex [layer_tracks $layer] 0
}

# Place ports in the given order along one edge, from one coordinate
# toward another, every step tracks apart. West and east edges take a
# horizontal layer, north and south a vertical one.
proc place_edge_row {ports edge layer from to step {blocked {}}} {
    lassign [die_size] width height
    set track [track_pitch $layer]
    set pitch [expr {$step * $track}]
    set position [on_track $from [track_offset $layer] $track]
    set direction [expr {$to >= $from ? 1 : -1}]
    foreach port $ports {
        while {[is_blocked $position $blocked]} {
            set position [expr {$position + $direction * $track}]
        }
        if {($position - $to) * $direction > 1e-6} {
            error "pins: [llength $ports] pins from [lindex $ports 0] do not fit on the $edge edge between $from and $to"
        }
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $direction * $pitch}]
    }
    return $position
}

proc die_size {} {
    set die [[ord::get_db_block] getDieArea]
    list [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]
}

# Port names of a bus group in bit order, scalar ports included
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    lsort -dictionary -unique $names
}

proc is_blocked {position intervals} {
    foreach interval $intervals {
        lassign $interval low high
        if {$position >= $low && $position <= $high} {
            return 1
        }
    }
    return 0
}

# Spans of the supply straps on a vertical layer, widened by one track on
# each side, so that no signal pin lands on a strap's track
proc strap_spans {from to} {
    set spans {}
    lassign [core_box] core_x0
    set clearance [track_pitch M5]
    set first [expr {$core_x0 + $::strap_offset}]
    for {set x $first} {$x < $to} {set x [expr {$x + $::strap_pitch}]} {
        set high [expr {$x + 2 * $::strap_width + $::strap_spacing}]
        if {$high >= $from} {
            lappend spans [list [expr {$x - $clearance}] [expr {$high + $clearance}]]
        }
    }
    return $spans
}

proc check_all_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match VDD [$bterm getName]] || [string match VSS [$bterm getName]]} continue
        if {![llength [$bterm getBPins]]} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        error "pins: [llength $loose] ports have no place, such as [lrange $loose 0 4]"
    }
}
