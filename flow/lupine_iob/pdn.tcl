# Top power grid: rails and M5 straps for the top's rows, M8 and M9 straps, via stacks down to the partitions' M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
# M8 straps no wider than the 640 nm that M6 and M7 allow, because every
# via stack from M5 to M8 leaves an M6 and an M7 pad as tall as the strap.
# The finer pitch keeps the metal share of the 1.6 um straps at 10.8 um.
# The offset counts from the core's south edge, so the straps stand at
# y = 3.0 um + n * 3.6 um on the die.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 1.256 -pitch 3.6 \
    -offset [expr {3.0 - [lindex [core_box] 1]}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's cut spacing rules need V5 to V7 cuts 78 nm apart and V8 cuts
# 114 nm apart, wider than the via arrays that the grid makes unasked.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Via stacks from the M8 straps through M6 and M7 to each partition's M5
# supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {slot_bank issue_engine} -halo 0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

pdngen
