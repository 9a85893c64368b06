# tiu_tile finish: fillers, final database and netlist, then extraction for the hand-off

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl

load_corner_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl

# Fill
filler_placement $fill_cells
global_connect
check_legal
check_supply {VDD VSS}

# Final database before any extraction, which would drop the router's patches
write_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat $tile_tap_cell $fill_cells] $::env(STAGE_OUT).v

# Parasitics and constraints for the hand-off
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
write_sdc $::env(STAGE_OUT).sdc

# Reports
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners "final"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt
