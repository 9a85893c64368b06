# Spare cells on a released layout: one group in every grid square that holds standard cells,
# tied to its own tie cells and placed in free sites with every released cell locked

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/$::env(SPARE_LEVEL)/settings.tcl
source flow/spares/settings.tcl
source flow/spares/procs.tcl

# Start
# The top starts from the ECO top's DEF, read with the abstract of the 1.2 tile, so that every
# tile slot holds the new tile. The tile starts from its own routed database.
read_layout $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Grid squares
# A group serves the standard cells of its square. It sits at the cell nearest to the middle of
# the box around them, so that a square over a channel, an edge strip or the gaps between
# memories gets its group among the cells it serves, never on a macro.
set die [$block getDieArea]
set die_x [to_microns [$die xMin]]
set die_y [to_microns [$die yMin]]
set die_width [expr {[to_microns [$die xMax]] - $die_x}]
set die_height [expr {[to_microns [$die yMax]] - $die_y}]
set columns [expr {int(ceil($die_width / $spare_pitch))}]
set grid_rows [expr {int(ceil($die_height / $spare_pitch))}]
set square_width [expr {$die_width / $columns}]
set square_height [expr {$die_height / $grid_rows}]
puts "spares: grid of $columns by $grid_rows squares of [format %.3f $square_width] by [format %.3f $square_height] um"

set released_cells [standard_cells]
set squares [dict create]
foreach inst $released_cells {
    lassign [cell_centre $inst] x y
    set column [expr {min($columns - 1, int(($x - $die_x) / $square_width))}]
    set row [expr {min($grid_rows - 1, int(($y - $die_y) / $square_height))}]
    dict lappend squares [list $row $column] [list $x $y]
}

# Group centres
# Squares are taken row by row from the south-west corner, which numbers the groups.
set centres {}
foreach key [lsort -command compare_squares [dict keys $squares]] {
    lappend centres [nearest_to_middle [dict get $squares $key]]
}
puts "spares: [llength $centres] groups on the grid"

# Cells and tie nets
# Fillers come out first and go back after routing. Every released cell keeps its place, which
# the stage checks at its end.
remove_fillers
set released [lock_cells_except {}]
set spare_wired [wired_rects M2]
set spare_m2_tracks [[$block findTrackGrid [layer M2]] getGridY]
set spare_m2_end_space [microns $spare_m2_end_clearance]
set spare_m2_side_space [microns $spare_m2_side_clearance]
set spare_m2_landing [microns $spare_m2_via_landing]
puts "spares: [dict size $spare_wired] rows under released M2 wires"
set new_cells {}
set groups {}
set worst 0.0
foreach centre $centres {
    lassign [add_group [expr {[llength $groups] + 1}] $centre] members spread
    lappend groups [list $centre $spread]
    lappend new_cells {*}$members
    set worst [expr {max($worst, $spread)}]
}

# Further groups
# Where a cell is still farther than the planned distance from a spare of some kind, a further
# group goes on that cell, the farthest first.
while {[lindex [set far [farthest_cell $released_cells $groups [kind_places $new_cells] $spare_distance]] 0] > $spare_distance} {
    lassign $far distance centre
    puts "spares: a cell at [format {%.3f %.3f} {*}$centre] lies [format %.3f $distance] um from every group"
    lassign [add_group [expr {[llength $groups] + 1}] $centre] members spread
    lappend groups [list $centre $spread]
    lappend new_cells {*}$members
    set worst [expr {max($worst, $spread)}]
}
puts "spares: [llength $groups] groups in all"

# Legality
# The released cells are compared with their places before the stage.
restore_cells $released
check_legal
global_connect
check_supply {VDD VSS} 0
puts "spares: farthest cell [format %.3f $worst] um from its group's centre"

# Reach
# Every released standard cell must have a spare of each kind within the planned distance.
set reach [spare_reach $released_cells $new_cells]
puts "spares: farthest standard cell [format %.3f $reach] um from a spare of some kind"
if {$reach > $spare_distance} {
    error "a standard cell lies [format %.3f $reach] um from its nearest spare of some kind, more than $spare_distance um"
}

# Plan
set spare_area 0.0
foreach inst $new_cells {
    set spare_area [expr {$spare_area + [cell_area_um2 $inst]}]
}
set total_area 0.0
foreach inst [standard_cells] {
    set total_area [expr {$total_area + [cell_area_um2 $inst]}]
}
set plan [open $::env(SPARE_PLAN) w]
puts $plan "groups [llength $groups] grid [llength $centres]"
foreach {kind master_name count level} $spare_kinds {
    puts $plan "kind $kind $master_name [expr {$count * [llength $groups]}]"
}
foreach {level master_name} $spare_ties {
    set count [llength [lsearch -all [lmap inst $new_cells { [$inst getMaster] getName }] $master_name]]
    puts $plan "tie $level $master_name $count"
}
puts $plan "figure cells_added [llength $new_cells]"
puts $plan "figure tie_nets [llength [spare_nets]]"
puts $plan "area spares [format %.4f $spare_area] cells [format %.4f $total_area] share_pct [format %.3f [expr {100.0 * $spare_area / $total_area}]]"
puts $plan "spread [format %.3f $worst]"
puts $plan "reach [format %.3f $reach]"
close $plan
puts "spares: [llength $new_cells] cells, [format %.2f $spare_area] um2 of [format %.2f $total_area] um2"

write_stage $::env(STAGE_OUT)
