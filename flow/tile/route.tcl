# tiu_tile routing: global route, repair on the routes, detailed route

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl

load_corner_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing
report_corners "global route"

# Repair on the global routes, scan_en free as after the tree
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -global_routing
report_corners "repaired global route"

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so this repair finds nothing to do here.
repair_antennas

# Detailed route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_legal
check_supply {VDD VSS}
write_stage $::env(STAGE_OUT)

# Reports on extracted wires, after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
report_design_area
report_clock_latency -digits 1
report_corners "routed"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt
