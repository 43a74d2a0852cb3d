# Top session at the slow and fast corners, for the clock tree and routing stages

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(THREADS)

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
read_sdc $::env(SDC)
source $platform/setRC.tcl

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
}
