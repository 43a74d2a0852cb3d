# Top partitions and fences

# Banks 0 and 1, the engine, then banks 2 and 3 mirrored, so that every
# bank's engine bus faces the engine
set orientations {R0 R0 R0 MY MY}
foreach inst [concat [lrange $banks 0 1] $engine [lrange $banks 2 3]] x $partition_x orientation $orientations {
    place_block $inst $x $row_y $orientation
}
insert_taps $macro_halo $macro_halo

# Logic that only feeds a fence's cells joins the fence, so that the
# synthesized gates, which keep no module name, stay with their registers.
proc absorb_logic {region} {
    set inside {}
    foreach inst [$region getRegionInsts] {
        dict set inside [$inst getName] 1
    }
    set queue [$region getRegionInsts]
    set added 0
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $inside [$source getName]] || [$master isBlock]} continue
                if {[regexp {^(SDFH|DFF|ICG|TAP)} [$master getName]]} continue
                set only_inside 1
                foreach output [$source getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[llength [[$output getNet] getBTerms]]} {
                        set only_inside 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                            set only_inside 0
                        }
                    }
                }
                if {$only_inside} {
                    dict set inside [$source getName] 1
                    $region addInst $source
                    lappend queue $source
                    incr added
                }
            }
        }
    }
    return $added
}

proc fence {name patterns x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match "${pattern}.*" [$inst getName]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        error "fence: no instance under $patterns"
    }
    incr members [absorb_logic $region]
    puts [format "fence: %s holds %d cells in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
}

# Fences for the stations, in the station channels beside the engine. A
# fence keeps every other cell out, so only the stations get one: the mesh
# adapters settle in the north band between their ports and their bank's
# pins, and the control registers where their wires lead.
set partition_top [expr {$row_y + $partition_row_height}]
set west_station_x0 [expr {[lindex $partition_x 1] + $bank_width + $macro_halo}]
set west_station_x1 [expr {[lindex $partition_x 2] - $macro_halo}]
set east_station_x0 [expr {[lindex $partition_x 2] + $engine_width + $macro_halo}]
set east_station_x1 [expr {[lindex $partition_x 3] - $macro_halo}]
fence west_stations {u_issue_station[01] u_completion_station[01]} \
    $west_station_x0 $row_y $west_station_x1 $partition_top
fence east_stations {u_issue_station[23] u_completion_station[23]} \
    $east_station_x0 $row_y $east_station_x1 $partition_top
