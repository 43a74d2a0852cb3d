# Settings of the stages after placement, shared by both partitions

# Cells
# Scan flops may be resized, which placement barred, because a weak SDFHx1
# at a port can't drive its wire in time. The HB delay cells, which the
# platform's xp pattern bars, are freed for hold repair alone. Freed for
# every step, they were taken as slew buffers on long port wires (246 ps
# for one stage at the slow corner).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set hold_delay_cells {HB*xp67_ASAP7_75t_*}
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffer_reach 15

# Clock tree
set clock_layers M4-M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
# Leaf nets are routed on the lower layers, whatever the tree was built
# with, so a wide cluster of port flops along an edge came out 165 ps slow
# on its global route. Clusters are kept small for that.
set clock_cluster_diameter 20
set clock_cluster_size 20

# Insertion shared by both partition kinds
# Both kinds are built to the same mean insertion at the slow corner, from
# the clock pin to the flops. The engine's tree is the deeper one and is
# built first, and the bank makes up the difference with buffers after its
# clock pin, to the engine's figure in its clock tree report.
set clock_reference issue_engine
set clock_insertion_tolerance 5
set clock_root_delays {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Repair margins
# Hold keeps 5 ps in hand for flat timing, where a partition's hold reads
# a few ps worse than alone. The ECO repairs setup to zero slack. A level
# may keep larger margins in its own settings.
foreach {name value} {setup_margin 10 hold_margin 5 eco_setup_margin 0} {
    if {![info exists $name]} {
        set $name $value
    }
}

# Global route capacity kept back on each layer for the detailed router
set layer_adjustments {M2-M5 0.20}
