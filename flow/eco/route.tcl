# ECO routing: the nets whose pins changed lose their wires and are routed again, the rest keep
# the 1.0 routes

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/eco/settings.tcl
source flow/eco/procs.tcl

load_views
load_macro_views
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route of the changed nets
# The incremental router follows only the edits of its own session, so each marked net is
# unhooked from one of its pins and hooked on again once its wire is gone.
global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net $eco_net_property] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental

# Detailed route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations
set unrouted [lmap net $rerouted {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} continue
    set net
}]
if {[llength $unrouted]} {
    error "nets left without a wire: $unrouted"
}
check_antennas

write_stage $::env(STAGE_OUT)
