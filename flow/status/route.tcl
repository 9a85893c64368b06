# Release 1.3 routing: the nets of the fix are routed in a scratch session in which every other net
# is held as special wiring, and their wires are then spliced into the rewired layout

source flow/common/views.tcl
source flow/top/settings.tcl
source flow/spares/settings.tcl
source flow/spares/procs.tcl
source flow/status/settings.tcl
source tools/route_hooks.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Held nets
# The router moves routed neighbours to make way whatever their flags, but never special wiring.
set rerouted {}
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {[odb::dbBoolProperty_find $net $fix_net_property] ne "NULL"} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $net
        continue
    }
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    hold_as_special $net $wire
    incr held
}
puts "fix: $held nets held as special wiring, [llength $rerouted] nets to route"

# Two passes
# The tie nets keep to the tie layers of the spare stage, which leave the upper tracks to fixes, so
# they are routed first while the fix's other nets wait as special nets without wires. Each pass
# writes its own DEF and list of nets, and the tie nets are held as special wiring in the second.
set tie_nets {}
set fix_nets {}
foreach net $rerouted {
    if {[string match ${spare_prefix}* [$net getName]]} {
        lappend tie_nets [$net getName]
    } else {
        lappend fix_nets [$net getName]
    }
}
foreach {pass layers names} [list ties $spare_tie_layers $tie_nets nets $signal_layers $fix_nets] {
    foreach net $rerouted {
        if {[$net getName] in $names} {
            $net clearSpecial
        } elseif {[$net getWire] ne "NULL"} {
            hold_as_special $net [$net getWire]
        } else {
            $net setSpecial
        }
    }
    set_routing_layers -signal $layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose
    detailed_route -output_drc $::env(STAGE_OUT).$pass.drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $layers -] 0] -top_routing_layer [lindex [split $layers -] 1]

    # Markers between a new wire and the held wiring are mended on the new wires, the only ones
    # that may move
    set markers [mend_route_markers]
    puts "fix: $markers router markers left after routing [llength $names] nets on $layers"
    if {$markers} {
        error "$markers router markers are left after routing the nets of the fix"
    }
    set unrouted [lmap name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set name
    }]
    if {[llength $unrouted]} {
        error "nets of the fix left without a wire: $unrouted"
    }
    write_def $::env(STAGE_OUT).$pass.def
    set list [open $::env(STAGE_OUT).$pass.nets w]
    puts $list [join $names \n]
    close $list
}
puts "fix: [llength $rerouted] nets routed"

