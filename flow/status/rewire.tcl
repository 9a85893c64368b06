# Release 1.3 rewiring: each gate of the fix takes the nearest free spare of its kind in the routed
# 1.2 top, and no cell is added, removed or moved

source flow/common/views.tcl
source flow/top/settings.tcl
source flow/spares/settings.tcl
source flow/spares/procs.tcl
source flow/status/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Pin named INSTANCE/PIN, split at the last slash
proc released_pin {name} {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "fix: no instance $inst_name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "fix: no pin $name"
    }
    return $iterm
}

proc mark_rerouted {net} {
    if {[odb::dbBoolProperty_find $net $::fix_net_property] eq "NULL"} {
        odb::dbBoolProperty_create $net $::fix_net_property 1
    }
}

# A spare is free while its output is open and every input is on a tie net of its group
proc free_spares {kind} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${::spare_prefix}g*_${kind}_* [$inst getName]]} continue
        if {[[output_iterm $inst] getNet] ne "NULL"} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${::spare_prefix}* [$net getName]]} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free $inst
        }
    }
    return $free
}

# Reach
# Every released standard cell keeps a free spare of each kind within the spare distance, so a
# spare is taken only where the cells it serves have another spare of its kind in reach.
set released_places {}
foreach inst [standard_cells] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
        lappend released_places [cell_centre $inst]
    }
}

proc keeps_reach {candidate kind taken} {
    lassign [cell_centre $candidate] cx cy
    set others {}
    foreach inst [dict get $::free_of_kind $kind] {
        if {$inst ne $candidate && $inst ni $taken} {
            lappend others [cell_centre $inst]
        }
    }
    foreach place $::released_places {
        lassign $place x y
        if {abs($x - $cx) + abs($y - $cy) > $::spare_distance} continue
        set served 0
        foreach other $others {
            lassign $other sx sy
            if {abs($x - $sx) + abs($y - $sy) <= $::spare_distance} {
                set served 1
                break
            }
        }
        if {!$served} {
            return 0
        }
    }
    return 1
}

set free_of_kind [dict create]
foreach {name kind inputs targets} $fix_gates {
    if {![dict exists $free_of_kind $kind]} {
        dict set free_of_kind $kind [free_spares $kind]
    }
}

# Gates
# A gate's spare is the free one nearest, in x plus y, to the middle of the cells that it joins
# (the drivers of its inputs and the cells whose pins move onto its output) that keeps the reach.
set outputs [dict create]
set places [dict create]
set taken {}
foreach {name kind inputs targets} $fix_gates {
    set points {}
    set sources {}
    foreach {pin source} $inputs {
        if {[dict exists $outputs $source]} {
            set net [dict get $outputs $source]
            lappend points [dict get $places $source]
        } else {
            set net [[released_pin $source] getNet]
            if {$net eq "NULL"} {
                error "fix: $source has no net"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [cell_centre [$iterm getInst]]
                }
            }
        }
        lappend sources $pin $net
    }
    foreach target $targets {
        lappend points [cell_centre [[released_pin $target] getInst]]
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    set candidates {}
    foreach inst [dict get $free_of_kind $kind] {
        if {$inst in $taken} continue
        lassign [cell_centre $inst] x y
        lappend candidates [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $inst]
    }
    set best NULL
    set passed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance inst
        if {[keeps_reach $inst $kind $taken]} {
            set best $inst
            set best_distance $distance
            break
        }
        incr passed
    }
    if {$best eq "NULL"} {
        error "fix: no free $kind spare for gate $name keeps the reach"
    }
    lappend taken $best
    dict set places $name [cell_centre $best]

    # Spares, their tie nets and the released nets are dont-touch, which also bars new connections
    $best setDoNotTouch 0
    set output [odb::dbNet_create $block ${fix_prefix}$name]
    foreach {pin net} $sources {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        mark_rerouted $tie
        mark_rerouted $net
    }
    [output_iterm $best] connect $output
    mark_rerouted $output
    foreach target $targets {
        set iterm [released_pin $target]
        set net [$iterm getNet]
        $net setDoNotTouch 0
        mark_rerouted $net
        $iterm disconnect
        $iterm connect $output
    }
    dict set outputs $name $output
    $best setDoNotTouch 1
    puts [format "fix: gate %-10s %-5s on %-22s at (%7.2f, %7.2f), %5.2f um from the middle of its cells, %d nearer spares passed for the reach" \
        $name $kind [$best getName] {*}[cell_centre $best] $best_distance $passed]
}

# Nets to route again
set rerouted {}
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net $fix_net_property] eq "NULL"} continue
    lappend rerouted [$net getName]
    $net setDoNotTouch [string match ${spare_prefix}* [$net getName]]
}
set plan [open $::env(FIX_PLAN) w]
puts $plan "# Nets that the release 1.3 fix routes again, written by flow/status/rewire.tcl"
puts $plan [join [lsort $rerouted] \n]
close $plan
puts "fix: [llength [dict keys $outputs]] spares taken, [llength $rerouted] nets to route again"

write_stage $::env(STAGE_OUT)
