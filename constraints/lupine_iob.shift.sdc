# Lupine-IOB top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls held on
# Every scan flop loads its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ports on clk, tester budget of 40% each way
set scan_in_names {}
set scan_out_names {}
for {set chain 0} {$chain <= 32} {incr chain} {
    lappend scan_in_names "scan_in\[$chain\]"
    lappend scan_out_names "scan_out\[$chain\]"
}
set clk_arrival [at_mean_arrival clk]
set clk_inputs [get_ports [concat {rst_n mesh*_req_valid mesh*_req_data[*] mesh*_req_addr[*] mesh*_req_core[*] mesh*_req_last mesh*_rsp_ready fab_credit fab_cpl_valid fab_cpl_tag[*] fab_cpl_retry} $scan_in_names]]
set clk_outputs [get_ports [concat {mesh*_req_ready mesh*_rsp_valid mesh*_rsp_core[*] mesh*_rsp_status[*] fab_req_valid fab_req_data[*] fab_req_addr[*] fab_req_tag[*] fab_req_last fab_link} $scan_out_names]]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# Ports on reg_clk, tester budget of 40% each way
set reg_arrival [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[33]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[33]}]
set_input_delay {*}$reg_arrival -max 4000 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 4000 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# Register handshake between reg_clk and clk
# The two clocks are unrelated testers' clocks here and the chains never cross between them, so the functional crossing only needs a bound of one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the synchronizer absorbs any early arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The return direction of the handshake gets the same bound, for the same reason.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between unrelated clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
