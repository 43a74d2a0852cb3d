# SRAM pins on the M4 tracks

# The router reaches an SRAM pin only on a track of its layer. Each SRAM
# whose M4 pins lie between tracks moves to the nearest track, 12 nm for
# every SRAM here. Its halo covers that, and its supply bars (96 nm) still
# hold the grid's vias, so the grid stays as the floorplan laid it.
proc put_macros_on_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set lines [[$block findTrackGrid $layer] getGridY]
    set first [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $first}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $first) % $pitch}]
            if {$offset != 0} {
                set shift [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation $x [expr {$y + $shift}]
                $inst setPlacementStatus FIRM
                puts "macros: [$inst getName] moved by [expr {$shift / 1000.0}] um onto the $layer_name tracks"
            }
            break
        }
    }
}

put_macros_on_tracks M4
