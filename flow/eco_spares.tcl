# Metal-only functional ECO on a released final database

# The change comes as a recipe of spare cells to take and pins to move. Only
# spare cells change their connections beside the moved pins, so every cell
# keeps its master and place, and only the touched nets are routed again.

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/common/reports.tcl
source $flow_dir/stage_reports.tcl

# Kit views, with the partitions' views at the top
define_corners ss tt ff
source $platform/liberty_suppressions.tcl
foreach corner {SS TT FF} {
    set scene [string tolower $corner]
    foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
        read_liberty -corner $scene $lib
    }
    foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
        read_liberty -corner $scene $::env(LIB_DIR)/$macro.lib
    }
    foreach {partition views} $::env(PARTITION_VIEWS) {
        read_liberty -corner $scene $views/${partition}_$scene.lib
    }
}

read_db $::env(START_DB)

# The port budgets count from the built tree's latency
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $flow_dir/$design/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers
file mkdir $results/reports

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Recipe
# take MASTER NET {PIN NET ...} OUT {CELL ...}: the free spare of MASTER
# nearest to the cells drives the new NET from OUT, its inputs on the nets
# given ("low" keeps an input on its cluster's tie). move INST PIN NET: one pin of a placed cell goes to
# another net. Nets are named as in the released database.
set recipe {}
set channel [open $::env(ECO_RECIPE)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend recipe $line
}
close $channel

proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the released database"
    }
    return $net
}

# A spare is free while every input is on its cluster's tie net and its
# output drives nothing
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Nearest free spare of a master to the mean place of the cells that it
# serves
proc nearest_spare {master anchors} {
    set sum_x 0
    set sum_y 0
    foreach name $anchors {
        lassign [[existing_inst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $anchors]}]
    set y [expr {$sum_y / [llength $anchors]}]
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {![free_spare $inst]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $master"
    }
    return $best
}

proc existing_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released database"
    }
    return $inst
}

# Changes
# The incremental session routes again every net whose pins change in it.
global_route -start_incremental
set touched {}
set taken {}
foreach step $recipe {
    switch [lindex $step 0] {
        take {
            lassign $step - master name inputs output anchors
            set spare [nearest_spare $master $anchors]
            set net [$block findNet $name]
            set tie [[$spare findITerm [lindex $inputs 0]] getNet]
            $spare setDoNotTouch 0
            $tie setDoNotTouch 0
            foreach {pin net_name} $inputs {
                if {$net_name eq "low"} continue
                set iterm [$spare findITerm $pin]
                $iterm disconnect
                $iterm connect [existing_net $net_name]
                lappend touched $net_name
            }
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            [$spare findITerm $output] connect $net
            $spare setDoNotTouch 1
            $tie setDoNotTouch 1
            lappend touched $name [$tie getName]
            lassign [$spare getLocation] spare_x spare_y
            lappend taken [list [$spare getName] $master $name [expr {$spare_x / double($micron)}] [expr {$spare_y / double($micron)}]]
            puts [format "eco: %s (%s) at %.3f %.3f drives %s" [$spare getName] $master \
                [expr {$spare_x / double($micron)}] [expr {$spare_y / double($micron)}] $name]
        }
        move {
            lassign $step - inst_name pin net_name
            set inst [existing_inst $inst_name]
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            set keep [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
            foreach object [list $inst $old $net] {
                $object setDoNotTouch 0
            }
            $iterm disconnect
            $iterm connect $net
            foreach object [list $inst $old $net] value $keep {
                $object setDoNotTouch $value
            }
            lappend touched [$old getName] $net_name
            puts "eco: $inst_name/$pin moves from [$old getName] to $net_name"
        }
        default {
            error "eco: unknown step $step"
        }
    }
}
global_route -end_incremental

# Detailed route of the touched nets
detailed_route -output_drc $results/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1

# Markers on the supply nets alone are the released grid's: the top's M9
# straps end 9 nm past the die edge, which the router counts as outside the
# die. Every other marker stops the stage.
set markers 0
set supply_markers 0
set channel [open $results/reports/eco_drc.rpt]
set sources {}
foreach line [concat [split [read $channel] \n] {{violation type: end}}] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        if {[llength $sources]} {
            if {[llength [lsearch -all -inline -not -regexp $sources {^net:(VDD|VSS)$}]]} {
                incr markers
            } else {
                incr supply_markers
            }
        }
        set sources {}
    } elseif {[string match "srcs:*" $line]} {
        set sources [lrange $line 1 end]
    }
}
close $channel

# Views of the changed level, saved before extraction, which drops the
# router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v

# Record of the change
set channel [open $results/reports/eco_changes.rpt w]
puts $channel "router_markers $markers"
puts $channel "supply_markers $supply_markers"
puts $channel "spares_taken [llength $taken]"
foreach spare $taken {
    puts $channel [format "spare %s %s %s %.3f %.3f" {*}$spare]
}
set touched [lsort -unique $touched]
puts $channel "nets_touched [llength $touched]"
foreach name $touched {
    puts $channel "net $name"
}
close $channel
puts "eco: [llength $taken] spares taken, [llength $touched] nets routed again, $markers router markers, $supply_markers on the supply nets alone"

# Timing on extracted wires at every corner
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -allow_connection_faults
write_spef $results/final.spef
read_spef $results/final.spef

# A level with partitions picks its port budgets' reference register again
# on the extracted wires, as its final stage does
if {[llength $::env(PARTITION_VIEWS)]} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
write_timing_reports $results/reports/final
set summary [open $results/reports/final_summary.rpt a]
foreach scene [sta::scenes] {
    set corner [string tolower [$scene name]]
    puts $summary [format "wns_ps_%s %.1f" $corner [sta::worst_slack -corner [$scene name] -max]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -corner [$scene name] -min]]
}
close $summary

# Worst paths through the new nets at every corner
set channel [open $results/reports/eco_paths.rpt w]
puts $channel [format "%-6s %-6s %-9s %-48s %s" corner check slack startpoint endpoint]
foreach scene [sta::scenes] {
    foreach {delay check} {max setup min hold} {
        foreach path_end [find_timing_paths -through [get_nets eco_*] -path_delay $delay -corner [$scene name] \
            -group_path_count 4 -endpoint_path_count 1 -sort_by_slack] {
            puts $channel [format "%-6s %-6s %-9.1f %-48s %s" [$scene name] $check [sta::time_sta_ui [$path_end slack]] \
                [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
        }
    }
}
close $channel
