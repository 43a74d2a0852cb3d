# Top hold ECO on the routed layout: hold repair on extracted wires at both corners, then the changed nets routed

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$design/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal $route_layers -clock $clock_layers

# The tuned taps first, so that hold is repaired against them
set channel [open $::env(TUNE_SWAPS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
}
close $channel

# Hold on extracted wires
# The zones' routed trees put the mesh adapters 20 to 30 ps ahead of the
# reference pin of the port budgets, which the repair on the global route
# could not see.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -allow_connection_faults
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
file mkdir $results/reports
global_route -start_incremental

# Registers far from their leaf buffer
# Legalizing a full fence can leave a leaf clock buffer far from a lone
# sink. A mesh adapter's reset flop stood 119 um from its buffer and read
# 97.5 ps of clock slew at TT in sign-off, over the 60 ps limit, where
# leaf wires up to 75 um stayed within it. A repeater halfway along takes
# over each register that is farther than 90 um from its buffer, and joins
# the fence that it stands in, since the channel at the fence's end is
# where the first repeater was legalized, 2 um from the leaf buffer.
proc repeat_far_clock_sinks {cell distance} {
    set placed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set from [$driver getBBox]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set to [$iterm getBBox]
            set length [expr {(abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])) / 1000.0}]
            if {$length <= $distance} continue
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {([$to xMin] + [$from xMin]) / 2000.0}] [expr {([$to yMin] + [$from yMin]) / 2000.0}]] \
                -buffer_name clock_repeater -net_name clock_repeater
            puts [format "eco: clock repeater for %s, %.1f um from its buffer" [get_full_name $pin] $length]
            incr placed
        }
    }
    return $placed
}
repeat_far_clock_sinks BUFx4f_ASAP7_75t_R 90
join_fences

# Zones set on the extracted wires at both corners, ahead of any repair
source $flow_dir/$design/zones.tcl
if {[views_have_trees]} {
    balance_zones_at_corners eco
    report_taps eco
}

# The port budgets' reference register moved with its zone, so the
# constraints are read again before hold is repaired against it
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slew on extracted wires
# Setup repair in the tree stage can leave a long wire ahead of a new
# buffer: a scan input 171 um from its driver read 352 ps of slew at SS in
# sign-off, over the 320 ps limit. A repeater halfway along the wire takes
# over each such load. repair_design mended them too, but it also buffered
# the control registers' read paths for length and cost 40 ps of setup.
proc repeat_slew_misses {cell} {
    redirect_string_begin
    report_check_types -max_slew -violators
    set text [redirect_string_end]
    set names {}
    foreach line [split $text \n] {
        if {[string match {*VIOLATED*} $line]} {
            lappend names [lindex $line 0]
        }
    }
    set placed 0
    foreach name [lsort -unique $names] {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        lassign [pin_centre $pin] x0 y0
        lassign [pin_centre $driver] x1 y1
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -buffer_name slew_repeater -net_name slew_repeater
        incr placed
    }
    return $placed
}
proc pin_centre {pin} {
    set box [[lindex [sta::sta_to_db_pin $pin] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set slew_misses [sta::max_slew_violation_count]
set repeaters [repeat_slew_misses BUFx4_ASAP7_75t_R]
puts "eco: $slew_misses slew misses on extracted wires, $repeaters repeaters, [sta::max_slew_violation_count] misses after"

# Setup on the paths that miss, then hold
# The engine's fabric outputs read up to 31 ps slower at SS on the final
# extraction than in this session (+2.9 against -28.3 ps at fab_req_addr[3]),
# so both repairs keep that much setup in hand.
set eco_setup_margin 35
# The routed top's own registers can miss too: the control registers'
# counters into their read data crossed two zones on long repair buffers
# (-79.3 ps at SS in sign-off).
# Hold is repaired to 10 ps here, because sign-off's extraction read the
# mesh inputs 5.3 ps shorter at FF than these wires did.
repair_timing -setup -skip_pin_swap {*}$repair_setup_options -setup_margin $eco_setup_margin
if {[sta::worst_slack -min] < 10} {
    repair_timing -hold -skip_pin_swap -hold_margin 10 -setup_margin $eco_setup_margin
}

# Hold padding on setup misses
# Hold repair on the global route pads the mesh inputs in whole delay
# cells, and one input came out 78 ps over its hold at FF and 11 ps short
# of setup at SS. On each path that misses setup or comes within the setup
# margin of it, every delay cell is made one step faster while the hold at
# its output keeps the hold margin, and put back where it does not.
set faster_cells {
    HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
proc trim_hold_padding {faster_cells hold_margin setup_margin} {
    set trimmed {}
    foreach round {1 2 3 4} {
        set changed 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach pin [[$path_end path] pins] {
                set cell [get_cells -of_objects $pin]
                if {$cell eq "" || [get_property $pin direction] ne "output"} continue
                set master [get_property $cell ref_name]
                if {![dict exists $faster_cells $master]} continue
                set inst [[ord::get_db_block] findInst [get_full_name $cell]]
                $inst swapMaster [[ord::get_db] findMaster [dict get $faster_cells $master]]
                if {[get_property $pin slack_min] < $hold_margin} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                } else {
                    lappend trimmed [get_full_name $cell]
                    incr changed
                }
            }
        }
        puts "eco: round $round, $changed delay cells made faster"
        if {!$changed} break
    }
    return [lsort -unique $trimmed]
}
# The hold margin covers the 10 ps by which this session's hold at FF read
# better than sign-off's on the mesh inputs. The setup window is 25 ps,
# because sign-off read a mesh input 14 ps slower at SS than this session
# did (-4.0 against +10.1 ps), behind three delay cells with 83 ps of hold
# to spare at FF.
set trimmed [trim_hold_padding $faster_cells 15 [expr {$eco_setup_margin + 25}]]
foreach name $trimmed {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts [format "eco: %d delay cells faster, setup %.1f ps, hold %.1f ps" [llength $trimmed] [sta::worst_slack -max] [sta::worst_slack -min]]

join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $results/eco.odb

# Router markers after the ECO
set markers 0
set channel [open $results/reports/eco_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
        incr markers
    }
}
close $channel
set channel [open $results/reports/eco_summary.rpt w]
puts $channel "router_markers $markers"
close $channel
puts "eco: $markers router markers"
