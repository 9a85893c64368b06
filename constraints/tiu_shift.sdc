# TIU top, scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 250 MHz from aligned edges.
create_clock -name core_clk -period 4000 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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
# Scan enable is held high in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Core scan chains, core_clk
# The tester takes half of the shift cycle on each side of the block.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Configuration scan chain, cfg_clk
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# Functional ports, core_clk
# They carry no data while shifting but still reach functional inputs, so they get the
# same half cycle as the scan ports rather than being left untimed.
set core_inputs [get_ports {core_rst_n ray_valid ray_last ray_data[*] fill_valid fill_last fill_data[*] hit_ready}]
set core_outputs [get_ports {ray_ready fill_ready hit_valid hit_data[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Functional ports, cfg_clk
set cfg_inputs [get_ports {cfg_rst_n csr_*} -filter "direction == input"]
set cfg_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
