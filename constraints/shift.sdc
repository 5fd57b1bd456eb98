# clocks
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# mode
# scan shift: every flop but the reset synchronizers' loads its chain input, and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# scan shift takes the resets straight from the ports, past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# electrical
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so their delays and checks get twice the cells' derate.
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$memory]
}

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# gpu_clk ports, with chains 0 to 18
set gpu_inputs [get_ports {frag_valid frag_store frag_lane_valid* frag_color* frag_coverage* frag_x* frag_y* frag_rate* rate_valid rate_data* store_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set gpu_outputs [get_ports {frag_ready rate_ready store_valid store_last store_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$gpu_outside -max 4000 $gpu_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_inputs
set_output_delay {*}$gpu_outside -max 4000 $gpu_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_outputs

# cfg_clk ports, with chain 19
set cfg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[19]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[19]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
# in shift the reset ports reach every flop's reset logic straight. they are asynchronous to both
# clocks, so each is bounded like the other ports of this mode and hold is not checked.
set_max_delay 4000 -ignore_clock_latency -from [get_ports gpu_rst_n]
# gpu_rst_n has no hold check, being asynchronous to both clocks.
set_false_path -hold -from [get_ports gpu_rst_n]
# cfg_rst_n is bounded like gpu_rst_n above, for the same reason.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold check, being asynchronous to both clocks.
set_false_path -hold -from [get_ports cfg_rst_n]
# test_mode passes each reset port straight to its domain's handshake masks. the 4 ns bound above
# counts the ports' 4 ns output delay against it, so these port-to-port paths are bounded at twice
# that, which leaves them the same 4 ns after the output delay.
set_max_delay 8000 -ignore_clock_latency -from [get_ports gpu_rst_n] -to [get_ports {frag_ready rate_ready store_valid}]
# the cfg side's masks, as for gpu_rst_n above.
set_max_delay 8000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports {reg_ack reg_rdata*}]

# crossings, cfg_clk to gpu_clk
# the held register set is loaded with the request and held until the acknowledge returns. the
# gpu side captures it two edges after its synchronizer first samples the request, so a bound of
# one gpu_clk period keeps it stable there with a period to spare.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.xfer_set*] -to [get_clocks gpu_clk]
# the held register set is sampled only while stable, so it has no hold check.
set_false_path -hold -from [get_cells u_regs.xfer_set*] -to [get_clocks gpu_clk]
# the request enters a two-flop synchronizer; its wire is bounded by one gpu_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.req_q*] -to [get_clocks gpu_clk]
# the request is sampled asynchronously, so it has no hold check.
set_false_path -hold -from [get_cells u_regs.req_q*] -to [get_clocks gpu_clk]

# crossings, gpu_clk to cfg_clk
# the acknowledge enters a two-flop synchronizer; its wire is bounded by one gpu_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cfg_rx.ack_q*] -to [get_clocks cfg_clk]
# the acknowledge is sampled asynchronously, so it has no hold check.
set_false_path -hold -from [get_cells u_cfg_rx.ack_q*] -to [get_clocks cfg_clk]
