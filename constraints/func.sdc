# clocks
# the fast grade sets GPU_PERIOD (ps) in the environment; revisions A and B run at 1000.
set gpu_period 1000
if {[info exists ::env(GPU_PERIOD)]} {
    set gpu_period $::env(GPU_PERIOD)
}
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# mode
# functional mode holds scan shift and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]
# functional mode takes the resets from their synchronizers, not straight from the ports.
set_case_analysis 0 [get_ports test_mode]

# electrical
set_max_transition 150 [current_design]
# the C5 color copies (u_xbar.g_column*.column_color*) drive long wires to their column's lane
# selectors and are built to 100 ps, the second stepping's limit, so that its ECO leaves them alone.
# a transition limit cannot name single nets here, so the routing stage sizes those flops to it.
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
# each gpu_clk interface keeps its share of the period at every grade.
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# fragment link
set frag_inputs [get_ports {frag_valid frag_store frag_lane_valid* frag_color* frag_coverage* frag_x* frag_y* frag_rate*}]
set_input_delay {*}$gpu_outside -max [expr {0.35 * $gpu_period}] $frag_inputs
set_input_delay {*}$gpu_outside -min 0 $frag_inputs
set_output_delay {*}$gpu_outside -max [expr {0.35 * $gpu_period}] [get_ports frag_ready]
set_output_delay {*}$gpu_outside -min 0 [get_ports frag_ready]

# rate fill link
set rate_inputs [get_ports {rate_valid rate_data*}]
set_input_delay {*}$gpu_outside -max [expr {0.50 * $gpu_period}] $rate_inputs
set_input_delay {*}$gpu_outside -min 0 $rate_inputs
set_output_delay {*}$gpu_outside -max [expr {0.35 * $gpu_period}] [get_ports rate_ready]
set_output_delay {*}$gpu_outside -min 0 [get_ports rate_ready]

# tile store stream
set store_outputs [get_ports {store_valid store_last store_data*}]
set_output_delay {*}$gpu_outside -max [expr {0.45 * $gpu_period}] $store_outputs
set_output_delay {*}$gpu_outside -min 0 $store_outputs
set_input_delay {*}$gpu_outside -max [expr {0.45 * $gpu_period}] [get_ports store_ready]
set_input_delay {*}$gpu_outside -min 0 [get_ports store_ready]

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# scan ports
# the specification budgets the chains in shift only. here they carry nothing, since scan_en is 0,
# and take the shift budget's share of the period (40%) so that the ports stay timed. chains 0 to 18
# are on gpu_clk and chain 19 on cfg_clk.
set gpu_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set gpu_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$gpu_outside -max [expr {0.40 * $gpu_period}] $gpu_chain_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_chain_inputs
set_output_delay {*}$gpu_outside -max [expr {0.40 * $gpu_period}] $gpu_chain_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_chain_outputs
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[19]}]

# resets
# gpu_rst_n is asserted asynchronously and released through its synchronizer, so its wire is
# bounded by one gpu_clk period and hold is not checked.
set_max_delay $gpu_period -ignore_clock_latency -from [get_ports gpu_rst_n]
# gpu_rst_n has no hold check, being asynchronous to gpu_clk.
set_false_path -hold -from [get_ports gpu_rst_n]
# cfg_rst_n is asserted asynchronously and released through its synchronizer, so its wire is
# bounded by one cfg_clk period and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold check, being asynchronous to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings, cfg_clk to gpu_clk
# the held register set is loaded with the request and held until the acknowledge returns. the
# gpu side captures it two edges after its synchronizer first samples the request, so a bound of
# one gpu_clk period keeps it stable there with a period to spare.
set_max_delay $gpu_period -ignore_clock_latency -from [get_cells u_regs.xfer_set*] -to [get_clocks gpu_clk]
# the held register set is sampled only while stable, so it has no hold check.
set_false_path -hold -from [get_cells u_regs.xfer_set*] -to [get_clocks gpu_clk]
# the request enters a two-flop synchronizer; its wire is bounded by one gpu_clk period.
set_max_delay $gpu_period -ignore_clock_latency -from [get_cells u_regs.req_q*] -to [get_clocks gpu_clk]
# the request is sampled asynchronously, so it has no hold check.
set_false_path -hold -from [get_cells u_regs.req_q*] -to [get_clocks gpu_clk]

# crossings, gpu_clk to cfg_clk
# the acknowledge enters a two-flop synchronizer; its wire is bounded by one gpu_clk period.
set_max_delay $gpu_period -ignore_clock_latency -from [get_cells u_cfg_rx.ack_q*] -to [get_clocks cfg_clk]
# the acknowledge is sampled asynchronously, so it has no hold check.
set_false_path -hold -from [get_cells u_cfg_rx.ack_q*] -to [get_clocks cfg_clk]
