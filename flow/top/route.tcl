# Top routing: global route around the spines, repair on the routes, detailed route

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

load_corner_views
load_macro_corner_views
read_db $::env(STAGE_IN)
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl

# Port budgets count from the mean arrival of the propagated clock, which needs a first timing
estimate_with_spines
report_checks -path_delay max -format slack_only -digits 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE)
unset_dont_use $scan_flop_sizes

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_with_spines global_routing
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# Repair on the routes
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports $scan_enable_port]
check_legal
check_supply {VDD VSS}

# Detailed route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations
estimate_with_spines global_routing
report_design_area
report_top_utilization
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1

write_stage $::env(STAGE_OUT)
