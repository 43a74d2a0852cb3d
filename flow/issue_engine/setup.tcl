# Issue engine settings

set utilization 0.64

# The specification's die area for the engine (um2)
set die_area_limit 19323

set route_layers M2-M5

# Macros
set context_master fakeram_256x64
set macro_halo 0.54
set min_tap_rows 14.0
set context_north_rows 14.0

# Scan: seven chains on clk
set scan_groups {{clk 0 7}}
set sync_pattern {sync.*meta}

# Placement density over the free rows, above their fill at the start
set density_margin 0.10

# Spare cell clusters for metal-only ECOs, eight cells each
set spare_clusters 16

# Bank port registers fenced along their own edges, clear of the context SRAM
set port_register_fences {west {bank0_* bank1_*} east {bank2_* bank3_*}}
set port_register_fence_depth 6.0
set port_register_fence_reach 1.0

# scan_en is held at 0 in functional mode, but sign-off judges its tree's slew
set slew_repair_ports {scan_en}

# Repair margins
# The engine's timing view must meet the top's period under the top's own
# derates, so the engine keeps slack of its own, in the ECO as well.
set setup_margin 20
set eco_setup_margin 15
set hold_margin 10
