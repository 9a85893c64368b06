# Spare cell finish: fillers back in, checks, and the final database, DEF and netlist, with the
# tile's parasitics and constraints for its views

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/$::env(SPARE_LEVEL)/settings.tcl
source flow/spares/settings.tcl
source flow/spares/procs.tcl

set tile [expr {$::env(SPARE_LEVEL) eq "tile"}]
if {$tile} {
    load_corner_views
}
read_layout $::env(STAGE_IN)
set block [ord::get_db_block]

# Spares and tie nets are kept from repair in later sessions
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [spare_nets] {
    $net setDoNotTouch 1
}
set tap [expr {$tile ? $tile_tap_cell : $tap_master}]

# Fillers
filler_placement $fill_cells
global_connect
check_legal
check_supply {VDD VSS}

# Router's markers on the finished layout
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt

# What the stage added
set added 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { incr added }
}
puts "spares: $added cells added, [llength [spare_nets]] tie nets routed"

write_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat $fill_cells $tap] $::env(STAGE_OUT).v

# Parasitics and constraints of the tile's views
if {$tile} {
    source $::env(PLATFORM)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $::env(STAGE_OUT).spef
    read_spef $::env(STAGE_OUT).spef
    set ::clock_tree_built 1
    read_constraints $::env(TILE_SDC)
    write_sdc $::env(STAGE_OUT).sdc
    report_design_area
    report_checks -path_delay max -scenes slow -format slack_only -digits 1
    report_checks -path_delay min -scenes fast -format slack_only -digits 1
}
