# Top scan: scan flops in place of the plain flops, a first placement, chains by location

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

load_views
load_macro_views
read_db $::env(STAGE_IN)
read_constraints $::env(TOP_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use $scan_flop_sizes
set block [ord::get_db_block]

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set pin [[$candidate getMTerm] getName]
                if {$input eq "" || $pin eq "CLK"} {
                    set input $candidate
                }
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Order of a chain through flops in lanes
# The flops are cut into horizontal lanes of equal count, taken bottom to top, and each lane is
# walked west to east and the next east to west. An odd lane count ends the chain at the east.
proc lane_order {flops lanes} {
    set flops [lsort -real -index 2 $flops]
    set count [llength $flops]
    set order {}
    set first 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set last [expr {($lane + 1) * $count / $lanes}]
        set members [lsort -real -index 1 [lrange $flops $first [expr {$last - 1}]]]
        if {$lane % 2} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap member $members { lindex $member 0 }]
        set first $last
    }
    return $order
}

# Lanes of about the lane height, odd or even as the chain's end asks
proc lane_count {flops parity} {
    set heights [lmap member $flops { lindex $member 2 }]
    set span [expr {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights]}]
    set lanes [expr {max(1, round($span / $::scan_lane_height))}]
    if {$lanes % 2 != $parity} {
        incr lanes
    }
    return $lanes
}

# Links the flops' scan inputs in order from a net and returns the net of the last output
proc link_chain {net flops} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            $output connect $net
        }
    }
    return $net
}

# Scan flops
scan_swap $scan_flop_pattern $scan_flop_replacement $scan_plain_pattern $scan_enable_port
global_connect

# The chains follow a timed placement, which the next stage only refines, so that the links
# stay short when the timing-driven placer moves registers along late paths.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    lassign [$inst getLocation] x y
    set member [list $inst [to_microns $x] [to_microns $y]]
    switch -- [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops $member }
        cfg_clk { lappend cfg_flops $member }
        default { error "[$inst getName] is clocked by neither core_clk nor cfg_clk" }
    }
}
puts "scan: [llength $core_flops] core_clk flops, [llength $cfg_flops] cfg_clk flops"

# Core chains
# Each chain runs from its scan input through one band of core_clk flops into tile 0, which
# carries it on through the row and back to scan_out. Bands go to chains in the height order
# of the tile's scan inputs, so each chain ends beside its tile pin.
set first_tile [lindex [find_instances "g_tile*u_tile"] 0]
set tile_inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [$first_tile findITerm "$scan_in_port\[$chain\]"]
    lappend tile_inputs [list $chain [to_microns [[$pin getBBox] yMin]]]
}
set tile_inputs [lsort -real -index 1 $tile_inputs]
set core_flops [lsort -real -index 2 $core_flops]
set count [llength $core_flops]
set first 0
set chain_file [open $::env(STAGE_OUT).chains w]
for {set band 0} {$band < $scan_chains} {incr band} {
    set last [expr {($band + 1) * $count / $scan_chains}]
    set members [lrange $core_flops $first [expr {$last - 1}]]
    set first $last
    set chain [lindex $tile_inputs $band 0]
    set order [lane_order $members [lane_count $members 1]]

    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    set tile_pin [$first_tile findITerm "$scan_in_port\[$chain\]"]
    set net [$port getNet]
    $tile_pin disconnect
    set net [link_chain $net $order]
    $tile_pin connect $net
    puts $chain_file "chain $chain [llength $order] [lmap flop $order { $flop getName }]"
    puts "scan chain $chain: [llength $order] top flops, into [$first_tile getName]/[[$tile_pin getMTerm] getName]"
}

# Configuration chain
# The scan input is unread in the netlist, and the scan output drops its tie-off cell for the
# last flop.
set order [lane_order $cfg_flops [lane_count $cfg_flops 0]]
set port [$block findBTerm "$scan_in_port\[$cfg_chain\]"]
set net [$port getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$cfg_chain"]
    $port connect $net
}
set net [link_chain $net $order]
set output [$block findBTerm "$scan_out_port\[$cfg_chain\]"]
set tied [$output getNet]
$output disconnect
$output connect $net
if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
}
puts $chain_file "chain $cfg_chain [llength $order] [lmap flop $order { $flop getName }]"
close $chain_file
puts "scan chain $cfg_chain: [llength $order] cfg_clk flops"

# Rails are checked after legalization
check_supply {VDD VSS} 0
write_stage $::env(STAGE_OUT)
