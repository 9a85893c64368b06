# Top timing ECO on the routed design, timed with the sign-off extraction of the last layout

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# Margins of the ECO, small because its parasitics are those that sign-off reads
set eco_setup_margin 2
set eco_hold_margin 3

load_corner_views
load_macro_corner_views
read_db $::env(STAGE_IN)
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use $scan_flop_sizes

# Parasitics of the last sign-off run, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_checks -path_delay max -format slack_only -digits 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# Repair
# Only cells move and come in here, and the router then mends the nets that they touch.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations
check_legal
check_supply {VDD VSS}

foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

write_stage $::env(STAGE_OUT)
