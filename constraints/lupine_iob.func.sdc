# Lupine-IOB top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls held off
# Scan shift and the reset bypass are unused in functional mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode only bypasses the reset synchronizers, which functional mode needs.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mesh ports
set clk_arrival [at_mean_arrival clk]
set mesh_inputs [get_ports {mesh*_req_valid mesh*_req_data[*] mesh*_req_addr[*] mesh*_req_core[*] mesh*_req_last mesh*_rsp_ready}]
set mesh_outputs [get_ports {mesh*_req_ready mesh*_rsp_valid mesh*_rsp_core[*] mesh*_rsp_status[*]}]
set_input_delay {*}$clk_arrival -max 375 $mesh_inputs
set_input_delay {*}$clk_arrival -min 0 $mesh_inputs
set_output_delay {*}$clk_arrival -max 333 $mesh_outputs
set_output_delay {*}$clk_arrival -min 0 $mesh_outputs

# Fabric port
set fab_inputs [get_ports {fab_credit fab_cpl_valid fab_cpl_tag[*] fab_cpl_retry}]
set fab_outputs [get_ports {fab_req_valid fab_req_data[*] fab_req_addr[*] fab_req_tag[*] fab_req_last fab_link}]
set_input_delay {*}$clk_arrival -max 417 $fab_inputs
set_input_delay {*}$clk_arrival -min 0 $fab_inputs
set_output_delay {*}$clk_arrival -max 417 $fab_outputs
set_output_delay {*}$clk_arrival -min 0 $fab_outputs

# Scan ports of the clk chains, 0 to 32
set scan_in_names {}
set scan_out_names {}
for {set chain 0} {$chain <= 32} {incr chain} {
    lappend scan_in_names "scan_in\[$chain\]"
    lappend scan_out_names "scan_out\[$chain\]"
}
set scan_inputs [get_ports $scan_in_names]
set scan_outputs [get_ports $scan_out_names]
set_input_delay {*}$clk_arrival -max 375 $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max 333 $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs

# Register port
set reg_arrival [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 1600 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 1600 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# Scan ports of the reg_clk chain
set_input_delay {*}$reg_arrival -max 1600 [get_ports {scan_in[33]}]
set_input_delay {*}$reg_arrival -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$reg_arrival -max 1600 [get_ports {scan_out[33]}]
set_output_delay {*}$reg_arrival -min 0 [get_ports {scan_out[33]}]

# Scan chains idle
# scan_en is held at 0 here, so no flop loads its scan input and scan_out carries nothing that is sampled. The equivalence proof of the placed netlist, with scan_en at 0 and scan_out left out, shows that scan_in reaches no register. The chains cross the whole strip to the west end, so their setup is signed off in shift mode only, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The chains' last flops drive scan_out only for the tester in shift mode, as above.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n is asserted at any time and reaches only the clear pins of its two reset synchronizers (on clk and on reg_clk), so it gets a bound of one clk period and no hold check. The reg_clk synchronizers' outputs also pull reg_ack low at once, through clear-to-output arcs that the timer leaves out; that fall is asynchronous, as the interface specification states.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
# Hold has no meaning for an asynchronous assertion, as above.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise reaches only the clear pins of its own synchronizer on reg_clk, whose output also pulls reg_ack low at once.
set_max_delay -ignore_clock_latency 833 -from [get_ports reg_rst_n]
# Hold has no meaning for an asynchronous assertion, as above.
set_false_path -hold -from [get_ports reg_rst_n]

# Register handshake between reg_clk and clk
# The request and its held address, data and direction pass to clk through a two-flop synchronizer, so only the skew between them matters. One clk period keeps every bit inside the two synchronizer cycles.
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the synchronizer absorbs any early arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and the held read data return the same way, through a synchronizer on reg_clk, and get the same bound.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between unrelated clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
