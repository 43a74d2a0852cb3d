# Top partitions and fences

# Banks 0 and 1, the engine, then banks 2 and 3 mirrored, so that every
# bank's engine bus faces the engine
set orientations {R0 R0 R0 MY MY}
foreach inst [concat [lrange $banks 0 1] $engine [lrange $banks 2 3]] x $partition_x orientation $orientations {
    place_block $inst $x $row_y $orientation
}
insert_taps $macro_halo $macro_halo

source $flow_dir/$design/fences.tcl

# Logic that only feeds a fence's cells joins the fence, so that the
# synthesized gates, which keep no module name, stay with their registers.
# So does logic between a fence's cells and the partition pins or ports
# along its edge: left out, the output inverters of a mesh adapter were
# kept out of the band by its fence and stood at its ends, up to 110 um
# from both their register and their bank pin.
proc feeds_only_fence {inst region inside} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            if {![beside_fence $region [$bterm getBBox]]} {
                return 0
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [dict exists $inside [[$load getInst] getName]]} continue
            if {![[[$load getInst] getMaster] isBlock] || ![beside_fence $region [$load getBBox]]} {
                return 0
            }
        }
    }
    return 1
}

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
        set candidates {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend candidates [$other getInst]
                }
            }
        }
        foreach source $candidates {
            set master [$source getMaster]
            if {[dict exists $inside [$source getName]] || [$master isBlock]} continue
            if {[regexp {^(SDFH|DFF|ICG|TAP)} [$master getName]]} continue
            if {[feeds_only_fence $source $region $inside]} {
                dict set inside [$source getName] 1
                $region addInst $source
                lappend queue $source
                incr added
            }
        }
    }
    return $added
}

proc fence {name patterns x0 y0 x1 y1 {extra {}}} {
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
    foreach inst $extra {
        $region addInst $inst
        incr members
    }
    if {!$members} {
        error "fence: no instance under $patterns"
    }
    incr members [absorb_logic $region]
    puts [format "fence: %s holds %d cells in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
}

# Fences: the stations in the station channels beside the engine, and each
# mesh adapter with its bank's reset stage in the north band over its bank.
# A fence keeps every other cell out, so the control registers and the
# register port get none and go where their wires lead.
set partition_top [expr {$row_y + $partition_row_height}]
set west_station_x0 [expr {[lindex $partition_x 1] + $bank_width + $macro_halo}]
set west_station_x1 [expr {[lindex $partition_x 2] - $macro_halo}]
set east_station_x0 [expr {[lindex $partition_x 2] + $engine_width + $macro_halo}]
set east_station_x1 [expr {[lindex $partition_x 3] - $macro_halo}]
fence west_stations {u_issue_station[01] u_completion_station[01]} \
    $west_station_x0 $row_y $west_station_x1 $partition_top
fence east_stations {u_issue_station[23] u_completion_station[23]} \
    $east_station_x0 $row_y $east_station_x1 $partition_top

proc reset_stage {inst} {
    set net [[$inst findITerm rst_n] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "fence: nothing drives rst_n of [$inst getName]"
}

set band_y0 [expr {$partition_top + $macro_halo}]
foreach bank {0 1 2 3} index {0 1 3 4} {
    set x0 [lindex $partition_x $index]
    fence mesh_adapter$bank [list u_mesh$bank] $x0 $band_y0 [expr {$x0 + $bank_width}] $core_y1 \
        [list [reset_stage [lindex $banks $bank]]]
}

# Rows kept in every fence for its scan_en buffers
source $flow_dir/$design/scan_enable.tcl
keep_scan_enable_rows
