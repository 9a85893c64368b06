# TIU top, functional mode (ps, fF)

# Clocks
# cfg_clk is core_clk divided by two outside the block with rising edges aligned, so the
# two clocks stay in one timing graph and every path between them is timed.
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 1666 -waveform {0 833} [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fake SRAM macros come with a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Mode
# Scan enable is held low in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ray interface, core_clk
set ray_inputs [get_ports {ray_valid ray_last ray_data[*]}]
set_input_delay {*}$core_outside -max 375 $ray_inputs
set_input_delay {*}$core_outside -min 0 $ray_inputs
set_output_delay {*}$core_outside -max 375 [get_ports ray_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ray_ready]

# Fill interface, core_clk
set fill_inputs [get_ports {fill_valid fill_last fill_data[*]}]
set_input_delay {*}$core_outside -max 417 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 417 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Hit interface, core_clk
set_input_delay {*}$core_outside -max 333 [get_ports hit_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hit_ready]
set hit_outputs [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_outside -max 333 $hit_outputs
set_output_delay {*}$core_outside -min 0 $hit_outputs

# Core reset, core_clk
# The reset has no budget of its own in the specification, so it gets half a cycle.
set_input_delay {*}$core_outside -max 417 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Register access, cfg_clk
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 833 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 833 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

# Configuration reset, cfg_clk
set_input_delay {*}$cfg_outside -max 833 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Scan ports
# They carry no data in this mode but still reach scan inputs, so they are held to half a
# cycle of their own clock rather than left untimed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 417 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 417 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 833 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 833 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]
