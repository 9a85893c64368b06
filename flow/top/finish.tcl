# Top finish: fillers, checks, and the final database, DEF and netlist before extraction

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

# Fillers
# The blockages that kept logic out of the channels go first, so that the middle channel's rows
# are filled too and the wells of its clock buffers reach the end caps.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_legal
check_supply {VDD VSS}

# Router's markers on the finished layout
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt

# Reports
estimate_with_spines global_routing
report_design_area
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_skew -include_internal_latency -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

write_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(STAGE_OUT).v
