# Figures that the stages report

# Cells, taps and macros over the core, as at the start of placement
proc utilization_figures {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    list cells $count cell_area $cells macro_area $macros core_area $core_area \
        utilization [expr {100.0 * ($cells + $macros) / $core_area}]
}

proc write_utilization {file} {
    set figures [utilization_figures]
    lassign [die_size] width height
    set channel [open $file w]
    puts $channel [format "die_um %.3f %.3f" $width $height]
    dict for {key value} $figures {
        puts $channel [format "%s %.3f" $key $value]
    }
    close $channel
    puts [format "utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [dict get $figures utilization] [dict get $figures cell_area] \
        [dict get $figures macro_area] [dict get $figures core_area]]
}

# Worst setup paths with their depth, for the run records: slack, start,
# end, cell stages and the module of each end
proc write_path_summary {file count} {
    set channel [open $file w]
    puts $channel [format "%-9s %-6s %-24s %-48s %-48s" slack stages module startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set path [$path_end path]
        set stages 0
        set last_inst ""
        foreach pin [$path pins] {
            set inst [get_name [$pin instance]]
            if {$inst ne "" && $inst ne $last_inst && [$pin is_driver]} {
                incr stages
            }
            set last_inst $inst
        }
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end endpoint]]
        puts $channel [format "%-9.1f %-6d %-24s %-48s %-48s" [sta::time_sta_ui [$path_end slack]] $stages \
            [path_module $start $end] $start $end]
    }
    close $channel
}

# Module of a path: the deepest one that holds both ends, else the
# modules of its start and end
proc path_module {start end} {
    set start_path [lrange [split [lindex [split $start /] 0] .] 0 end-1]
    set end_path [lrange [split [lindex [split $end /] 0] .] 0 end-1]
    set common {}
    foreach a $start_path b $end_path {
        if {$a ne $b || $a eq ""} break
        lappend common $a
    }
    if {[llength $common]} {
        return [join $common .]
    }
    return "[outer_module $start $start_path]>[outer_module $end $end_path]"
}

proc outer_module {name hierarchy} {
    if {[llength $hierarchy]} {
        return [lindex $hierarchy 0]
    }
    expr {[string first / $name] >= 0 ? "level" : "port"}
}

proc write_timing_reports {prefix} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
        -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 > ${prefix}_hold.rpt
    set channel [open ${prefix}_summary.rpt w]
    puts $channel [format "wns_ps %.1f" [sta::worst_slack -max]]
    puts $channel [format "tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    close $channel
    write_path_summary ${prefix}_paths.rpt 30
}
