# Top session at the slow and fast corners, for the clock tree and routing stages

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(THREADS)

# Repair options of the layout tool's own, empty without its hook
set repair_setup_options {}
set repair_design_port_options {}
if {[info exists ::env(REPAIR_OPTIONS_HOOK)]} {
    source $::env(REPAIR_OPTIONS_HOOK)
}

# Liberty by corner
# Hold at the partition boundaries closes at FF, so both corners are loaded
# and every repair sees both.
set partitions $::env(PARTITIONS)
proc corner_liberty {corner} {
    set files [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
    foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
        lappend files $::env(LIB_DIR)/$macro.lib
    }
    foreach partition $::partitions {
        lappend files $::env(BUILD_DIR)/$partition/abstract/${partition}_[string tolower $corner].lib
    }
    return $files
}

define_corners SS FF
source $platform/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach lib [corner_liberty $corner] {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(START_DB)

# Clock nets keep off M2 and M3, which the channels' logic crowds, so the
# local trees keep their slew
set clock_layers M4-M7
read_sdc $::env(SDC)
source $platform/setRC.tcl

source $flow_dir/$design/fences.tcl

# New cells in a fence
# The mesh adapters' fences cover the band over every bank and keep other
# cells out, so a clock, hold or repair buffer that lands in one joins it
# rather than being pushed to the nearest channel.
proc join_fences {} {
    set block [ord::get_db_block]
    set regions [$block getRegions]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $regions {
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    $region addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "fences: $joined new cells joined the fence they stand in"
    join_clock_buffers $regions
    join_boundary_buffers
}

# The tree builder legalizes its buffers as it places them, which pushes a
# leaf buffer out of its fence to the channel at either end, up to 60 um
# from its flops. A clock buffer outside every fence whose sinks lie mostly
# in one fence is moved to their centre and joins that fence.
proc join_clock_buffers {regions} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed]} continue
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

        # Sinks by fence
        set sinks 0
        array unset members
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr sinks
            set region [[$iterm getInst] getRegion]
            if {$region ne "NULL"} {
                lappend members([$region getName]) [[$iterm getInst] getLocation]
            }
        }

        foreach region $regions {
            set name [$region getName]
            if {![info exists members($name)] || 2 * [llength $members($name)] <= $sinks} continue
            set sum_x 0
            set sum_y 0
            foreach location $members($name) {
                lassign $location x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $members($name)]
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $region addInst $inst
            incr moved
        }
    }
    puts "fences: $moved clock buffers moved into the fence of their sinks"
}

# Clock arrival at each partition's clock pin, late at the slow corner and
# early at the fast one, and the latency of the registers at each corner
proc report_taps {stage} {
    set late {}
    set early {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] ni {slot_bank issue_engine}} continue
        set pin [get_pins [get_full_name $inst]/clk]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
        puts [format "%s: tap %s late %.1f ps, early %.1f ps" $stage [get_full_name $inst] [lindex $late end] [lindex $early end]]
    }
    puts [format "%s: tap spread late %.1f ps, early %.1f ps" $stage \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    report_clock_latency -clock clk -corner SS
    report_clock_latency -clock clk -corner FF
}
