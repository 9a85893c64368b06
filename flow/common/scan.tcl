# Scan insertion by database edits: flop swap after the floorplan, stitching by location

# Replaces every flop whose master matches the pattern by its scan twin, under the same name and
# on the same nets, and ties the scan enable to the enable port's net. Returns the new flops.
proc scan_swap {pattern replacement plain_pattern enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        error "scan enable port $enable_port has no net"
    }
    set swapped {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp $pattern $master_name]} continue
        set name [$inst getName]
        if {[string match $plain_pattern $name]} continue
        set twin [$db findMaster [regsub $pattern $master_name $replacement]]
        if {$twin eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        lappend swapped $flop
    }
    puts "scan swap: [llength $swapped] flops"
    return $swapped
}

# Cuts the scan flops into horizontal bands of equal count and stitches each band west to east,
# from the scan input port to the scan output port whose pin lies nearest the band. The flops
# hold QN only, so every stage inverts and the chain's parity is that of its length.
proc scan_stitch {chains in_port out_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL"} continue
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] is stitched already"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "$count scan flops for $chains chains"
    }

    # Chains by the height of their input pin, bands by the height of their flops
    set ports {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set input [$block findBTerm "$in_port\[$chain\]"]
        lassign [$input getFirstPinLocation] found x y
        lappend ports [list $chain $y]
    }
    set ports [lsort -integer -index 1 $ports]
    set flops [lsort -integer -index 2 $flops]

    set first 0
    for {set band 0} {$band < $chains} {incr band} {
        set last [expr {($band + 1) * $count / $chains}]
        set members [lsort -integer -index 1 [lrange $flops $first [expr {$last - 1}]]]
        set first $last
        set chain [lindex $ports $band 0]

        set input [$block findBTerm "$in_port\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_net_$chain"]
            $input connect $net
        }
        foreach member $members {
            set flop [lindex $member 0]
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                [$flop findITerm QN] connect $net
            }
        }

        # The output port leaves its tie-off for the last flop
        set output [$block findBTerm "$out_port\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "scan chain $chain: [llength $members] flops"
    }
}
