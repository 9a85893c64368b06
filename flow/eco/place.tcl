# ECO placement: the new cells go into free sites near their logic, every 1.0 cell stays, and
# the new paths are repaired on the sign-off parasitics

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
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Legalization of the new cells
# The fillers go back in after routing.
remove_fillers
set release [lock_release_cells]
detailed_placement
release_cells $release
check_legal

# Timing
# The new nets get placement estimates and the rest the sign-off extraction of the 1.0 layout.
estimate_parasitics -placement
read_signoff_parasitics
set endpoints [eco_endpoints]
report_eco_timing "after placement" $endpoints

# Repair
# Only the ECO's own cells and the nets whose pins it changed may be sized or buffered, so the
# 1.0 cells and wires stay as they are. Their own flags come back afterwards.
set touchable {}
set kept {}
foreach inst [$block getInsts] {
    if {[is_eco_cell $inst]} continue
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
    } else {
        $inst setDoNotTouch 1
        lappend touchable $inst
    }
}
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[odb::dbBoolProperty_find $net $eco_net_property] ne "NULL"} continue
    $net setDoNotTouch 1
    lappend open_nets $net
}
puts "eco: [llength $touchable] cells and [llength $open_nets] nets held for the repair"

set before [net_pins]
set cells_before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

foreach inst $touchable {
    $inst setDoNotTouch 0
}
foreach net $open_nets {
    $net setDoNotTouch 0
}

# Cells that the repair added belong to the ECO
set known [dict create]
foreach name $cells_before {
    dict set known $name 1
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    odb::dbBoolProperty_create $inst $eco_cell_property 1
    incr repair_cells
}
puts "eco: repair added $repair_cells cells, [mark_changed_nets $before] more nets to route again"

set release [lock_release_cells]
detailed_placement
release_cells $release
check_legal
check_supply {VDD VSS}

report_eco_timing "after repair" $endpoints

write_stage $::env(STAGE_OUT)
