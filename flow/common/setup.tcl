# Design, kit views and constraints for one level and one corner

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# Partition abstracts, at the top only
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
    set partitions $::env(PARTITIONS)
}
foreach partition $partitions {
    read_lef $::env(BUILD_DIR)/$partition/abstract/$partition.lef
}

# Liberty for the corner
# The synthesis copies in LIB_DIR come first. The kit's own files stand in
# for a corner that synthesis did not copy, since synthesis needs the slow
# corner only.
proc liberty_files {corner} {
    set files [lsort [glob -nocomplain $::env(LIB_DIR)/*_${corner}_*.lib]]
    if {![llength $files]} {
        set kit $::env(PLATFORM_DIR)/lib/NLDM
        foreach vt {RVT LVT SLVT} {
            lappend files {*}[lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]]
        }
    }
    foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
        set copy $::env(LIB_DIR)/$macro.lib
        lappend files [expr {[file exists $copy] ? $copy : "$::env(PLATFORM_DIR)/lib/NLDM/$macro.lib"}]
    }
    return $files
}

source $platform/liberty_suppressions.tcl
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
foreach partition $partitions {
    read_liberty $::env(BUILD_DIR)/$partition/abstract/${partition}_[string tolower $corner].lib
}

# Netlist or saved stage
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# Constraints and wire model
proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
