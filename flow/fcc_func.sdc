source /opt/signoff/sdc.tcl

# clocks
# ctrl_clk is divided from core_clk outside the block and both rising edges are
# aligned at the pins, so the two clocks share the zero edge and are timed together.
create_clock -name core_clk -period 8.70 -waveform {0 4.35} [get_ports core_clk]
create_clock -name ctrl_clk -period 17.40 -waveform {0 8.70} [get_ports ctrl_clk]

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

# functional mode
# With scan_en low every flop takes its functional input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode only holds the synchronised resets released for scan.
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# resets
# Each reset enters through its domain's two-stage synchroniser. The chip's reset
# generator gets half a period before the first stage.
set_input_delay {*}$core_outside -max 4.35 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ctrl_outside -max 8.70 [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports ctrl_rst_n]

# density stream
set density_inputs [get_ports {dens_tdata[*] dens_tvalid dens_tlast dens_tuser}]
set_input_delay {*}$core_outside -max 3.5 $density_inputs
set_input_delay {*}$core_outside -min 0.0 $density_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports dens_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dens_tready]

# shots in
set shot_in_inputs [get_ports {shot_in_data[*] shot_in_valid shot_in_row_floor[*]}]
set shot_in_outputs [get_ports {shot_in_ready shot_in_row_limit[*] shot_in_row_limit_valid}]
set_input_delay {*}$core_outside -max 3.9 $shot_in_inputs
set_input_delay {*}$core_outside -min 0.0 $shot_in_inputs
set_output_delay {*}$core_outside -max 3.9 $shot_in_outputs
set_output_delay {*}$core_outside -min 0.0 $shot_in_outputs

# shots out
set_input_delay {*}$core_outside -max 4.3 [get_ports shot_out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports shot_out_ready]
set shot_out_outputs [get_ports {shot_out_data[*] shot_out_valid}]
set_output_delay {*}$core_outside -max 4.3 $shot_out_outputs
set_output_delay {*}$core_outside -min 0.0 $shot_out_outputs

# deflection bus
set deflection_inputs [get_ports {defl_in_data[*] defl_in_valid}]
set deflection_outputs [get_ports {defl_out_data[*] defl_out_valid}]
set_input_delay {*}$core_outside -max 4.7 $deflection_inputs
set_input_delay {*}$core_outside -min 0.0 $deflection_inputs
set_output_delay {*}$core_outside -max 4.7 $deflection_outputs
set_output_delay {*}$core_outside -min 0.0 $deflection_outputs

# register port
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
    axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
    axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$ctrl_outside -max 7.0 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 7.0 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $axi_outputs

# scan chains
# The flow stitches chains 0 to 6 through core_clk flops and chain 7 through
# ctrl_clk flops. With scan_en low the chain inputs reach no timed pin, and each
# chain output still carries its last flop, so both get a quarter of their
# clock's period, the share they have in shift.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.175 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.175 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ctrl_outside -max 4.35 [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_outside -max 4.35 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_out[7]}]
