# Top placement at the slow corner: port buffers, timing-driven placement, repair

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

load_views
load_macro_views
read_db $::env(STAGE_IN)
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use $scan_flop_sizes

# Placement
buffer_ports
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# scan_en is under case analysis, so its net needs -case_ports to get a buffer tree
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement

# Checks
# Paths into and out of a tile that has no timing view yet stay unconstrained, so the
# constraint check waits for that view.
check_legal
check_supply {VDD VSS}
if {[file exists $::env(TILE_LIB)]} {
    check_constrained
}

# Reports
estimate_parasitics -placement
report_design_area
report_top_utilization
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt

write_stage $::env(STAGE_OUT)
write_verilog $::env(STAGE_OUT).v
