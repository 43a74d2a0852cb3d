# Timing ECO on the routed database: repair on extracted parasitics, then route the changed nets

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/route_settings.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# Rounds of repair on extracted wires
# Each round repairs, places the new cells, routes the changed nets and is
# saved. Extraction drops the router's patches, so the database is written
# right after each route, and one that needs no repair is kept as read.
# One round left a single long port wire in the engine 92 ps short, and
# sign-off found 49 pins over the slew limit in the engine after three, so
# each round repairs slew too.
file mkdir $results/reports
set eco_rounds 3

# A level may name ports that case analysis holds in functional mode but
# whose nets sign-off still judges for slew (the bank's scan_en tree). They
# are freed while slew is counted and repaired.
set free_ports [expr {[info exists slew_repair_ports] ? $slew_repair_ports : {}}]

# Shorts that a round leaves
# The engine's third round left five shorts by the context SRAM's corner,
# where the round's new cells crowd the wires round the SRAM. The nets of
# each marker lose their wires and are routed again, twice at most.
proc reroute_marked_nets {report route_layers} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 2 && [router_markers $report]} {incr pass} {
        set names {}
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend names $name
            }
        }
        close $channel
        global_route -start_incremental
        set cleared 0
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        global_route -end_incremental
        puts "eco: pass $pass, [router_markers $report] router markers, $cleared nets routed again"
        detailed_route -output_drc $report \
            -bottom_routing_layer [lindex [split $route_layers -] 0] \
            -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
    }
}

set rounds 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -for_timing -allow_connection_faults
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    if {[llength $free_ports]} {
        unset_case_analysis [get_ports $free_ports]
    }
    set slew_misses [sta::max_slew_violation_count]
    puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew misses on extracted wires" \
        $round $setup_slack $hold_slack $slew_misses]
    if {$setup_slack >= 0 && $hold_slack >= 0 && !$slew_misses} {
        if {[llength $free_ports]} {
            read_constraints
            set_propagated_clock [all_clocks]
        }
        break
    }

    global_route -start_incremental
    repair_design
    if {[llength $free_ports]} {
        read_constraints
        set_propagated_clock [all_clocks]
    }
    repair_timing -setup -skip_pin_swap -skip_last_gasp {*}$repair_setup_options -setup_margin $eco_setup_margin
    unset_dont_use $hold_delay_cells
    repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
    set_dont_use $hold_delay_cells
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $results/reports/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $route_layers -] 0] \
        -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
    reroute_marked_nets $results/reports/eco_drc.rpt $route_layers
    write_db $results/eco.odb
    incr rounds
}

if {!$rounds} {
    puts "eco: nothing to repair"
    file copy -force $results/reports/route_summary.rpt $results/reports/eco_route.rpt
    file copy -force $::env(START_DB) $results/eco.odb
} else {
    set channel [open $results/reports/eco_route.rpt w]
    puts $channel "router_markers [router_markers $results/reports/eco_drc.rpt]"
    close $channel
    if {$round > $eco_rounds} {
        extract_parasitics -for_timing -allow_connection_faults
    }
}
write_stage_reports eco
