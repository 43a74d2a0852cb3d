# laypnr hook of the top's H-tree: the branch and zone-driver nets on M6 and M7, each routed first and without a detour

foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^htree_.*_([0-9]+|zones)_clock$} [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # A limit of 10% over the span, so the crowded channels can't unbalance the branches
    set_net_routing -layers M6-M7 -max_length [expr {$span * 1.1 + 10.0}] [get_nets [$net getName]]
}
