# core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi clock
# axi_clk is generated on the output of the divider's clock buffer, not on the register, because the
# tree builder cannot start a clock at a register output
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins -hierarchical *u_clock_buffer/Y]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan held off
# scan_en is low in functional operation, so the scan multiplexers and clock-gate test enables stay closed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# asynchronous resets
# rst_n and axi_rst_n change at any time and enter two-flop synchronizers, so only their wire to the first
# stage is bounded, and the hold check, which has no meaning for them, is dropped
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# axi clock phase
set_input_delay {*}$core_outside -max 450 [get_ports axi_phase]
set_input_delay {*}$core_outside -min 0 [get_ports axi_phase]

# llr input
set llr_inputs [get_ports {in_valid in_data* in_tag* in_last}]
set_input_delay {*}$core_outside -max 450 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# decoded output
set decoded_outputs [get_ports {out_valid out_data* out_tag* out_status*}]
set_output_delay {*}$core_outside -max 400 $decoded_outputs
set_output_delay {*}$core_outside -min 0 $decoded_outputs
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# axi4-lite
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan chains
# the tester drives and samples these pins only in shift, so in functional operation they take a small share of the cycle
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 100 [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$axi_outside -max 100 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[8] scan_out[9]}]
