# Design, kit views and timing corners of the stages after placement

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $::env(THREADS)

# Repair options of the layout tool's own, empty without its hook
set repair_setup_options {}
set repair_design_port_options {}
if {[info exists ::env(REPAIR_OPTIONS_HOOK)]} {
    source $::env(REPAIR_OPTIONS_HOOK)
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# Corners
# Setup is repaired at the slow corner and hold at the fast one together. The
# typical corner is loaded for the reports, where the clock-pin slew limit
# applies. The SRAMs have a typical view only, which every corner takes.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
define_corners {*}[string tolower $corners]
source $platform/liberty_suppressions.tcl
foreach corner $corners {
    set scene [string tolower $corner]
    foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_*.lib]] {
        read_liberty -corner $scene $lib
    }
    foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
        read_liberty -corner $scene $::env(LIB_DIR)/$macro.lib
    }
}

read_db $::env(START_DB)

# Constraints and wire model
# The estimates price clock trunks by the layers that they will be routed on,
# whatever set_wire_rc -clock says (the tree came out the same with M3 and
# M5 values), so the platform's values stand.
proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
