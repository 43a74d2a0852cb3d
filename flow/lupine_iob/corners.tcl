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
