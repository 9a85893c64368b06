# Release 1.3 finish: checks, and the final database, DEF and netlist

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/spares/settings.tcl
source flow/spares/procs.tcl
source flow/status/settings.tcl

read_layout $::env(STAGE_IN)
set block [ord::get_db_block]

# Spares, taken or not, and their tie nets are kept from repair in later sessions
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [spare_nets] {
    $net setDoNotTouch 1
}

global_connect
check_legal
check_supply {VDD VSS}

# Router's markers on the finished layout
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt

set taken 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name] && ![string match *_tie_* $name] && [[output_iterm $inst] getNet] ne "NULL"} {
        incr taken
    }
}
set fix_nets [lsearch -all -inline [lmap net [$block getNets] { $net getName }] ${fix_prefix}*]
puts "fix: $taken spares taken, [llength $fix_nets] new nets, no cell added"

write_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(STAGE_OUT).v
