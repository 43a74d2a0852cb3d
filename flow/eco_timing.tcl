# Timing of a final database on its extracted wires at every corner, with
# the slack at the ECO's endpoints, for the ECO's record of before and after

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)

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

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_spef $::env(TIMING_SPEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set channel [open $::env(TIMING_REPORT) w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $channel [format "%s worst setup %.1f hold %.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    foreach pin $::env(TIMING_ENDPOINTS) {
        foreach {delay check} {max setup min hold} {
            set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] 0]
            puts $channel [format "%s %s %s %.1f" $corner $pin $check [sta::time_sta_ui [$path_end slack]]]
        }
    }
}
close $channel
