# tiu_tile, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 4000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test
# scan_en is held high for the whole shift, so every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en_in]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Hop budgets
# Every tile port is one end of a hop: out-edge register, port buffer, pin, at most 8 um of
# channel, pin, port buffer, in-edge register. At SS the sending side takes 65 ps clock to QN,
# 45 ps for the port buffer into pin and channel and 2 ps of wire, so an input gets 125 ps with
# the 5% derate rounded up; the receiving side takes 2 ps of wire, 26 ps of port buffer and
# 28 ps of setup, so an output gets 75 ps. The least input arrival is clock to QN and buffer at
# FF (31 + 19 ps) less the derate, 40 ps; outputs leave the 3 ps of outside hold margin unclaimed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 125
set input_min 40
set output_max 75
set output_min 0

# West to east: reset, ray, running hit, shared vertices and edge, segment load, scan chains
set west_inputs [get_ports {reset_in ray_in* hit_in* vertex_in* edge_in* load_in* scan_in*}]
set east_outputs [get_ports {reset_out ray_out* hit_out* vertex_out* edge_out* load_out* scan_out*}]
set_input_delay {*}$outside -max $input_max $west_inputs
set_input_delay {*}$outside -min $input_min $west_inputs
set_output_delay {*}$outside -max $output_max $east_outputs
set_output_delay {*}$outside -min $output_min $east_outputs

# East to west: hit return and scan return
set east_inputs [get_ports {return_in* scan_return_in*}]
set west_outputs [get_ports {return_out* scan_return_out*}]
set_input_delay {*}$outside -max $input_max $east_inputs
set_input_delay {*}$outside -min $input_min $east_inputs
set_output_delay {*}$outside -max $output_max $west_outputs
set_output_delay {*}$outside -min $output_min $west_outputs
