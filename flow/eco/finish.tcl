# ECO finish: fillers, checks, timing on extracted wires, and the final database, DEF and netlist

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/eco/settings.tcl
source flow/eco/procs.tcl

load_corner_views
load_macro_corner_views
read_db $::env(STAGE_IN)
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# Fillers
filler_placement $fill_cells
global_connect
check_legal
check_supply {VDD VSS}

# Router's markers on the finished layout
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt

# What the ECO changed
set added 0
foreach inst [$block getInsts] {
    if {[is_eco_cell $inst]} { incr added }
}
set rerouted 0
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net $eco_net_property] ne "NULL"} { incr rerouted }
}
puts "eco: $added cells added, $rerouted nets routed again"

# Timing
# The routed ECO nets get estimates from their global routes and every other net keeps the
# sign-off extraction of the 1.0 layout. The sign-off run of this layout has the final figures.
estimate_parasitics -global_routing
read_signoff_parasitics
report_design_area
report_eco_timing "of the finished layout" [eco_endpoints]

write_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(STAGE_OUT).v
