# core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# commands and broadcast from the top
# The top's wires to and from the farthest tile take most of the cycle, so the tile keeps 30% of it
# at its pins, where its pin registers sit. From release 2.1 on, bc_valid also drives the enable of the
# broadcast register's clock gate straight from its pin, and is timed there against the gate's clock pin.
set command_inputs [get_ports {rst tile_id* bc_valid bc_data* ctl_*}]
set_input_delay {*}$outside -max 636 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# status and read-out to the top
set status_outputs [get_ports {st_* rd_*}]
set_output_delay {*}$outside -max 636 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan chains through the neighbouring tiles
set_input_delay {*}$outside -max 636 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 636 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
