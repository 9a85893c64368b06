# Spare cell routing: the tie nets are routed in a scratch session in which every released net is
# held as special wiring, and their wires are then spliced into the placed layout

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/$::env(SPARE_LEVEL)/settings.tcl
source flow/spares/settings.tcl
source flow/spares/procs.tcl
source tools/route_hooks.tcl

read_layout $::env(STAGE_IN)
set block [ord::get_db_block]

# Held nets
# The router moves routed neighbours to make way, whatever their wire type or flags, but never
# special wiring. Every released signal net's wire becomes special wiring of the same shapes.
set held 0
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [string match ${spare_prefix}* [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        incr unwired
        continue
    }
    hold_as_special $net $wire
    incr held
}
puts "spares: $held released nets held as special wiring, $unwired without wires held as they are"

# Tie nets
# They keep to the lower layers, so that their wires take no track that a fix may need higher up.
set_routing_layers -signal $spare_tie_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $spare_route_iterations \
    -top_routing_layer [lindex [split $spare_tie_layers -] 1]

# Markers that the route left between a tie net and the held wiring are mended on the tie nets,
# the only wires that may move
set markers [mend_route_markers]
puts "spares: $markers router markers left"
if {$markers} {
    error "$markers router markers are left after routing the tie nets"
}
set unrouted {}
set tie_nets [spare_nets]
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "tie nets left without a wire: $unrouted"
}
puts "spares: [llength $tie_nets] tie nets routed"

write_def $::env(STAGE_OUT).scratch.def
