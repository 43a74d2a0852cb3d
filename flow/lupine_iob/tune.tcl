# Top tap tuning on the routed layout: faster Vt for the H-tree buffers of the latest branches, written as a list for the final stage

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted wires, as the final stage will have them
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -allow_connection_faults
write_spef $results/tune.spef
read_spef $results/tune.spef

proc taps {} {
    set taps {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] ni {slot_bank issue_engine}} continue
        set pin [get_pins [get_full_name $inst]/clk]
        dict set taps [get_full_name $inst] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $taps
}

proc spreads {taps} {
    set late [lmap entry [dict values $taps] {lindex $entry 0}]
    set early [lmap entry [dict values $taps] {lindex $entry 1}]
    list [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
}

# Swaps
# The buffers of a branch keep their footprint and pins in every Vt, so a
# swap needs no new wire. The latest branch at the slow corner gets the next
# swap, stages from the root first, so that its zones move with its tap;
# the last stage, which moves the tap alone, comes after.
set target 12.0
set order {0 1 2 3 4}
set faster {_R _L _L _SL _SL _SL}
set swaps {}
set taps [taps]
lassign [spreads $taps] late early
puts [format "tune: tap spread before, late %.1f ps, early %.1f ps" $late $early]
while {($late > $target || $early > $target) && [llength $swaps] < 20} {
    set latest [lindex [lsort -real -decreasing -stride 2 -index {1 0} $taps] 0]
    set swapped 0
    foreach stage $order {
        set inst [$block findInst htree_${latest}_$stage]
        set master [[$inst getMaster] getName]
        regexp {^(.*_ASAP7_75t)(_\w+)$} $master -> base vt
        set next [dict get $faster $vt]
        if {$next eq $vt} continue
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $base$next]
        $inst setDoNotTouch 1
        lappend swaps [list [$inst getName] $base$next]
        set swapped 1
        break
    }
    if {!$swapped} {
        puts "tune: every stage of $latest is as fast as it goes"
        break
    }
    set taps [taps]
    lassign [spreads $taps] late early
    puts [format "tune: %s to %s, spread late %.1f ps, early %.1f ps" {*}[lindex $swaps end] $late $early]
}

set channel [open $results/tune_swaps.txt w]
foreach swap $swaps {
    puts $channel [join $swap " "]
}
close $channel
puts [format "tune: %d swaps, tap spread late %.1f ps, early %.1f ps" [llength $swaps] $late $early]
