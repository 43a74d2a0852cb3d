# Top settings

set route_layers M2-M7

# Strip outline around the partition row, in um
set west_end 24.0
set channel 12.0
set east_end 6.0
set south_band 2.0
set north_band 8.0
set macro_halo 0.54

# Scan: chains 31 and 32 on clk, 33 on reg_clk
set scan_groups {{clk 31 2} {reg_clk 33 1}}
set sync_pattern {sync.*meta}

# The top's cells sit in fences, so density follows the free rows
set density_margin 0.25

# Spare cell clusters for metal-only ECOs, eight cells each
set spare_clusters 24

# Wire estimates on M6 and M7, the only layers over the partitions, which
# the top's long nets must use, in place of the average of all layers
set_wire_rc -signal -layers {M6 M7}

# Port buffers
# Sign-off reads the partitions as Liberty views, so a partition pin that
# meets a top port needs a buffer between them, as any other logic does.
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffer_reach 15
set port_buffer_at_partitions 1
set port_buffer_clocks {clk reg_clk}
