# Top partitions and fences

# Banks 0 and 1, the engine, then banks 2 and 3 mirrored, so that every
# bank's engine bus faces the engine
set orientations {R0 R0 R0 MY MY}
foreach inst [concat [lrange $banks 0 1] $engine [lrange $banks 2 3]] x $partition_x orientation $orientations {
    place_block $inst $x $row_y $orientation
}
insert_taps $macro_halo $macro_halo

# Fences by instance name: stations in the station channels beside the
# engine, each mesh adapter in the north band over its bank, and the
# register port, control registers and reset synchronizers at the west end
proc fence {name patterns x0 y0 x1 y1 {extra {}}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match "${pattern}.*" $inst_name]} {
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
    puts [format "fence: %s holds %d cells in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
}

set partition_top [expr {$row_y + $partition_row_height}]
set west_station_x0 [expr {[lindex $partition_x 1] + $bank_width + $macro_halo}]
set west_station_x1 [expr {[lindex $partition_x 2] - $macro_halo}]
set east_station_x0 [expr {[lindex $partition_x 2] + $engine_width + $macro_halo}]
set east_station_x1 [expr {[lindex $partition_x 3] - $macro_halo}]
fence west_stations {u_issue_station[01] u_completion_station[01]} \
    $west_station_x0 $row_y $west_station_x1 $partition_top
fence east_stations {u_issue_station[23] u_completion_station[23]} \
    $east_station_x0 $row_y $east_station_x1 $partition_top

# The register that drives a partition's rst_n stays in the north band over
# that partition, so each reset stage is one short hop from its pin.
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
    fence mesh_adapter$bank [list u_mesh$bank] $x0 $band_y0 [expr {$x0 + $bank_width}] $die_height \
        [list [reset_stage [lindex $banks $bank]]]
}
set x0 [lindex $partition_x 2]
fence engine_reset {} $x0 $band_y0 [expr {$x0 + $engine_width}] $die_height [list [reset_stage $engine]]

fence west_end {u_reg_* u_csr u_*reset*sync} \
    0 0 [expr {[lindex $partition_x 0] - $macro_halo}] $die_height
