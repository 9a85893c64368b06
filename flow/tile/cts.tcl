# tiu_tile clock tree from the corridor pin, then setup and hold repair at both corners

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl
source $::env(PNR_HOOKS)

load_corner_views
read_db $::env(STAGE_IN)
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Tree
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[tool_options clock_tree]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Port budgets now count from the mean arrival of the propagated clock
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
estimate_parasitics -placement

# Repair
# scan_en is left free here, so that the links between scan flops (QN to SI) get their hold
# buffers in the same pass as the functional paths. The constraints hold it again afterwards.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
optimize_mirroring
check_legal
set_case_analysis 0 [get_ports $scan_enable_port]

check_supply {VDD VSS}
check_constrained

# Reports
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners functional
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt

# Shift mode hold, with scan_en high
unset_case_analysis [get_ports $scan_enable_port]
set_case_analysis 1 [get_ports $scan_enable_port]
puts "shift mode"
report_checks -path_delay min -scenes fast -format slack_only -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(STAGE_OUT).shift_hold.rpt
unset_case_analysis [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports $scan_enable_port]

write_stage $::env(STAGE_OUT)
