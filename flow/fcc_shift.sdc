source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clock pins at 25 MHz with aligned edges.
create_clock -name core_clk -period 40.0 -waveform {0 20.0} [get_ports core_clk]
create_clock -name ctrl_clk -period 40.0 -waveform {0 20.0} [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins come from separate branches of the chip's divider, so paths
# between the domains carry another 0.10 ns of pin-to-pin skew in either direction.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup 0.36
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup 0.36
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold 0.15

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# Every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds both synchronised resets released while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# ports
# The tester gives every port 10 ns of the 40 ns period. Chain 7 and the
# register port belong to ctrl_clk, every other port to core_clk.
set ctrl_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
    axi_bready axi_araddr[*] axi_arvalid axi_rready ctrl_rst_n scan_in[7]}]
set ctrl_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
    axi_rdata[*] axi_rresp[*] axi_rvalid scan_out[7]}]
set core_inputs [get_ports {core_rst_n dens_tdata[*] dens_tvalid dens_tlast dens_tuser
    shot_in_data[*] shot_in_valid shot_in_row_floor[*] shot_out_ready defl_in_data[*] defl_in_valid
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dens_tready shot_in_ready shot_in_row_limit[*] shot_in_row_limit_valid
    shot_out_data[*] shot_out_valid defl_out_data[*] defl_out_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set_input_delay {*}$ctrl_outside -max 10.0 $ctrl_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $ctrl_inputs
set_output_delay {*}$ctrl_outside -max 10.0 $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $ctrl_outputs
