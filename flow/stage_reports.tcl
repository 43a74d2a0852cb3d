# Figures of the stages after placement

# Cells added by hold repair carry this prefix in their names
set hold_prefix hold

proc cell_shares {} {
    set cells 0
    set area 0.0
    set slvt 0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match $::hold_prefix* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    list cells $cells cell_area $area slvt_cells $slvt slvt_pct [expr {100.0 * $slvt / $cells}] \
        hold_cells $hold_cells hold_area $hold_area hold_area_pct [expr {100.0 * $hold_area / $area}]
}

proc write_stage_reports {stage} {
    set prefix $::results/reports/$stage
    file mkdir [file dirname $prefix]
    write_timing_reports $prefix
    set channel [open ${prefix}_summary.rpt a]
    dict for {key value} [cell_shares] {
        puts $channel [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.3f $value]}]]
    }
    close $channel
    write_utilization ${prefix}_utilization.rpt
    write_clock_report ${prefix}_clock.rpt
    puts "$stage: [string map {\n "  "} [string trim [read [set channel [open ${prefix}_summary.rpt]]][close $channel]]]"
}

# Markers in a router report
proc router_markers {file} {
    set markers 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
    return $markers
}
