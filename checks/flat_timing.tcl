# Flat timing of the assembled top at one corner and mode: paths between the levels, worst paths and clock arrivals

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "final"}]
set report_file $::env(FLAT_REPORT)
set_thread_count $::env(THREADS)

proc need {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        error "flat: missing $file"
    }
    return $file
}

# Liberty of the corner
# The SRAMs have a typical view only, which every corner takes.
foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
    read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_liberty [need $::env(LIB_DIR)/$macro.lib]
}

# Netlists of every level, linked as one hierarchy
foreach level {slot_bank issue_engine lupine_iob} {
    read_verilog [need $build/$level/$stage.v]
}
link_design lupine_iob

set partitions {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master in {slot_bank issue_engine}} {
        lappend partitions [get_full_name $inst] $master
    }
}
if {[llength $partitions] != 10} {
    error "flat: expected five partitions, found [expr {[llength $partitions] / 2}]"
}

# Parasitics of each level, a partition's under its instance
read_spef [need $build/lupine_iob/$stage.spef]
foreach {inst level} $partitions {
    read_spef -path $inst [need $build/$level/$stage.spef]
}

# Constraints of the mode
# The port budgets count from the mean arrival of the built tree. The SRAM
# derate of the partitions' own constraints applies flat as well, since the
# SRAMs have only a typical view.
set ::clock_tree_built 1
read_sdc constraints/lupine_iob.$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x64}]

set report [open $report_file w]
puts $report "flat corner $corner mode $mode stage $stage"

# Parasitics coverage: drivers of loaded nets that no SPEF annotates
# (a tie cell or an SRAM bit that drives nothing has no wire to annotate)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> listed]} {
    error "flat: no count in the parasitics annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "flat: unparsed line of the annotation report: $line"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        incr unannotated
        puts $report "unannotated_driver $name"
    }
}
puts $report "unannotated_nets $unannotated"

# Whole design, and the register paths alone
# A port's budget counts from the mean clock arrival, which sign-off takes
# over the top's own registers with the partitions as macros, and which a
# flat session takes over every flop of every level. The port paths are
# therefore reported apart, and the register paths are the flat figure.
foreach {kind check} {max setup min hold} {
    puts $report [format "design %s wns %.1f tns %.1f" $check \
        [sta::worst_slack -$kind] [sta::total_negative_slack -$kind]]
}
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
foreach {kind check} {max setup min hold} {
    set worst inf
    set failing 0
    foreach path_end [find_timing_paths -from $register_clocks -to $register_data -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr failing
        }
    }
    puts $report [format "registers %s worst %.1f failing %d" $check $worst $failing]
}

# Paths between the levels
# Every such path crosses a partition pin, so the paths into a partition go
# through its inputs and those out of it through its outputs. The worst path
# to each endpoint is counted.
proc level_of {pin_name} {
    set head [lindex [split $pin_name /] 0]
    if {[dict exists $::partitions $head]} {
        return $head
    }
    return top
}

proc boundary {inst direction kind} {
    set pins {}
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] ne $direction} continue
        if {[lindex [split [get_full_name $pin] /] end] eq "clk"} continue
        lappend pins $pin
    }
    set ends [find_timing_paths -through $pins -path_delay $kind -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set count 0
    set failing 0
    set worst inf
    set total 0.0
    set peers {}
    foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        incr count
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        set from [level_of [get_full_name [$path_end startpoint]]]
        set to [level_of [get_full_name [$path_end endpoint]]]
        dict set peers "$from>$to" 1
    }
    list $count $worst $failing $total [lsort [dict keys $peers]]
}

foreach {inst level} $partitions {
    foreach direction {input output} {
        foreach {kind check} {max setup min hold} {
            lassign [boundary $inst $direction $kind] count worst failing total peers
            puts $report [format "boundary %s %s %s endpoints %d worst %s failing %d tns %.1f between %s" \
                $inst $direction $check $count [expr {$count ? [format %.1f $worst] : "none"}] \
                $failing $total [join $peers ,]]
        }
    }
}

# Worst paths of the design, by check
foreach {kind check} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end endpoint]]
        puts $report [format "worst %s %.1f %s>%s %s %s" $check [sta::time_sta_ui [$path_end slack]] \
            [level_of $start] [level_of $end] $start $end]
    }
}

# Clock arrivals at the flops, midway between early and late, by level
set clock [get_clocks clk]
set arrivals {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "flat: no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [level_of [get_full_name $pin]] [expr {($early + $late) / 2.0}]
}
set all {}
dict for {level values} $arrivals {
    lappend all {*}$values
    puts $report [format "clock %s flops %d least %.1f most %.1f mean %.1f" $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts $report [format "clock flat flops %d least %.1f most %.1f" [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

# Tap arrivals: the first cells behind each partition's clock pin
foreach {inst level} $partitions {
    set values {}
    foreach pin [get_pins -of_objects [get_nets $inst/clk] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $values]} {
        error "flat: nothing behind $inst/clk"
    }
    puts $report [format "tap %s %.1f" $inst [tcl::mathfunc::min {*}$values]]
}

puts $report "end"
close $report
