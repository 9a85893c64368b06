# tiu_tile placement at the slow corner: port buffers, timing-driven placement, repair, legalization

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl

load_views
read_db $::env(STAGE_IN)
read_constraints $::env(TILE_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)

# scan_en is left free while buffers go in, so that its port gets a buffer and its net a tree
# to every SE pin; the constraints hold it again before the checks.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -buffer_cell $place_port_buffer

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

repair_design
detailed_placement
optimize_mirroring
set_case_analysis 0 [get_ports $scan_enable_port]

check_legal
check_supply {VDD VSS}
check_constrained

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr fast }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]

write_stage $::env(STAGE_OUT)

# Early timing view for the top, with ideal clocks. The clock port's driving cell would count
# into every arc of the view, so the clock input gets a plain transition instead.
set_input_transition 0 [get_ports $clock_port]
write_timing_model -library_name tiu_tile_ss -cell_name $tile_top $::env(TILE_LIB_SS)
write_verilog -remove_cells $tile_tap_cell $::env(STAGE_OUT).v

# Netlist for the equivalence check, without the scan outputs that the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $tile_tap_cell $::env(STAGE_OUT).equiv.v
