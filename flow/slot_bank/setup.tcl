# Slot bank settings

set utilization 0.62
set route_layers M2-M5

# Macros
set payload_master fakeregfile_128x64
set address_master fakeram7_128x64
set macro_halo 0.54
set min_tap_rows 14.0
set channel_width 20.0

# Scan: six chains on clk
set scan_groups {{clk 0 6}}
set sync_pattern {sync.*meta}

# Placement density over the free rows, above their fill at the start
set density_margin 0.10

# Spare cell clusters for metal-only ECOs, eight cells each
set spare_clusters 12

# The scan_en tree is repaired for slew on extracted wires, although case
# analysis holds it in functional mode, because sign-off judges its slew
set slew_repair_ports {scan_en}

# Sizes for the tree's first buffer, which close a gap to the engine's
# insertion that is under the delay of one root delay cell. The slower
# sizes reach gaps of 15 to 20 ps, where BUFx4 in LVT was 6.6 ps short and
# one more root delay cell 7.7 ps over.
set clock_root_trims {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R}

# Repair margins
# The specification's partition hold margin is 8 ps at sign-off, and with
# 5 ps here the flow's final hold read 7.1 ps. The mesh inputs' hold
# buffers then cost setup on the same paths, which the ECO's repair
# closes only with room to spare.
set hold_margin 8
set eco_setup_margin 10
