# Issue engine settings

set utilization 0.64
set route_layers M2-M5

# Macros
set context_master fakeram_256x64
set macro_halo 0.54
set min_tap_rows 14.0

# Scan: seven chains on clk
set scan_groups {{clk 0 7}}
set sync_pattern {sync.*meta}

# Placement density over the free rows, above their fill at the start
set density_margin 0.10
