# gatesyn script for every level: gatesyn tools/synth.tcl, settings from synth.mk

set level $::env(SYNTH_LEVEL)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# Libraries
# The slow corner's RVT comes first, because the first library sets the units (ps, fF) and gives the flops.
# The macros' views are in ns and go last.
foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_liberty $::env(LIB_DIR)/$macro.lib
}

# Cells
# Flops must have a scan twin for the swap after floorplan: DFFHQNx1 to x3 pair with SDFHx1 to x3, DFFHQx4 has none.
# The narrow xp and x1p cells stay barred as the router's platform bars them, and scan flops come in at layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count $::env(SYNTH_THREADS)

# Registers as written
# Constant and equal registers stay, so that every register of the RTL has its flop for the netlist checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# Constraints
# Port delays count from the mean clock arrival at the registers, which gatesyn takes as a clock of no latency.
# Without this it would count them from the clock port, giving inputs the depth of the tree and taking it from outputs.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

# Clock gates
# The wrapper's gate cell is kept even where its enable is constant, because scan needs its test enable.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Margin for layout
# Paths between registers are built 5% longer than the SDC's derate asks, to leave room for placement and the tree.
set_layout_estimate -figures {derate 0.05}

# Synthesis
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

set cells 0
set area 0.0
set flops 0
array set by_vt {R 0 L 0 SL 0}
set usage [open $out/usage.txt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)_ASAP7_75t_(R|L|SL)\s*$} $line -> count cell_area cell vt]} {
        continue
    }
    incr cells $count
    set area [expr {$area + $cell_area}]
    incr by_vt($vt) $count
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
        incr flops $count
    }
}
close $usage

set mix {}
foreach {vt name} {R RVT L LVT SL SLVT} {
    lappend mix [format "%s %.1f%%" $name [expr {$cells ? 100.0 * $by_vt($vt) / $cells : 0}]]
}
set summary [format "%s: %d cells, %.1f um2 of cells, %d flops, %s" $level $cells $area $flops [join $mix ", "]]

set report [open $out/report.txt w]
puts $report "level      $level"
puts $report "cells      $cells"
puts $report [format "cell area  %.1f um2 (standard cells, macros and partitions apart)" $area]
puts $report "flops      $flops"
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-10s %d (%.1f%%)" $name $by_vt($vt) [expr {$cells ? 100.0 * $by_vt($vt) / $cells : 0}]]
}
puts $report ""
set results [open $out/results.txt]
puts -nonewline $report [read $results]
close $results
close $report

puts "SYNTH $summary"
