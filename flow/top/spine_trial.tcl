# Spine trial before routing: the drawn spines extracted with the sign-off rules, arrivals and
# slews at the tile clock pins and the branch inputs, one corner a session

source flow/common/views.tcl
source flow/top/settings.tcl

set corner $::env(TRIAL_CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(TRIAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_liberty $::env(TRIAL_TILE_VIEW)
foreach lef [concat $::env(MACRO_LEFS) $::env(TILE_LEF)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl

# Only the drawn spine nets have wires at this stage, so only they are extracted. The router's
# own extraction refuses a layout with open nets, so this session runs in OpenROAD on the
# stage's DEF (see tools/README.rst).
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(TRIAL_REPORT).spef
read_spef $::env(TRIAL_REPORT).spef
set tile_delay [tile_insertion_delay $::env(TRIAL_TILE_VIEW)]

set report [open $::env(TRIAL_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "spine trial, corner $corner, tile tree from its view [format %.1f $tile_delay] ps"
set arrivals {}
foreach tile [find_instances "g_tile*u_tile"] {
    set pin [get_pins "[$tile getName]/core_clk"]
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    set slew [get_property $pin slew_max_rise]
    dict set arrivals [tile_index $tile] $arrival
    say [format "tile %d clock pin %6.1f ps, slew %5.1f ps, registers about %6.1f ps" [tile_index $tile] \
        $arrival $slew [expr {$arrival + $tile_delay}]]
}
foreach clock {core_clk cfg_clk} {
    set pin [get_pins ${clock}_branch/A]
    say [format "%s branch input %6.1f ps, slew %5.1f ps" $clock [get_property $pin arrival_max_rise] \
        [get_property $pin slew_max_rise]]
}
set values [dict values $arrivals]
set neighbour 0.0
for {set k 1} {$k < [dict size $arrivals]} {incr k} {
    set neighbour [expr {max($neighbour, abs([dict get $arrivals $k] - [dict get $arrivals [expr {$k - 1}]]))}]
}
say [format "tile pins spread %.1f ps, largest step between neighbours %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $neighbour]
close $report
