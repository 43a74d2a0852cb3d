# Issue engine partition, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls held off
# Scan shift is unused in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only SRAM views
# The macro has a typical view alone, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Partition port budget
# Every port is registered next to its pin, and the top puts one station flop on each bank-to-engine signal, so a boundary path is a flop, a short wire and the top's wire or station. We give the partition 60% of the period on each side (500 ps) and leave the top the rest, which covers the 155 um hop over an inner bank.
set clk_arrival [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$clk_arrival -max 500 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs
set_output_delay {*}$clk_arrival -max 500 $outputs
set_output_delay {*}$clk_arrival -min 0 $outputs
