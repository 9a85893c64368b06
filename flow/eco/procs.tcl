# Procedures shared by the ECO stages

# Timing on the sign-off parasitics of the 1.0 layout. Nets that the ECO made keep the estimates
# that the caller gave them, and nets that it rewired keep their 1.0 wires until they are routed.
proc read_signoff_parasitics {} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    report_checks -path_delay max -format slack_only -digits 1
    set ::clock_tree_built 1
    read_constraints $::env(TOP_SDC)
}

# Worst setup and hold at each corner, then the paths into each pin that the ECO changed
proc report_eco_timing {title pins} {
    puts "timing $title"
    foreach corner {slow fast} {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
    foreach name $pins {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            puts "timing: no pin $name"
            continue
        }
        report_checks -path_delay max -scenes slow -to $pin -format end -digits 1
        report_checks -path_delay min -scenes fast -to $pin -format end -digits 1
    }
}

# Data pins of the registers that the ECO added or whose data net it changed, for the reports
proc eco_endpoints {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set net [$data getNet]
        if {[is_eco_cell $inst] || ($net ne "NULL" && [odb::dbBoolProperty_find $net $::eco_net_property] ne "NULL")} {
            lappend pins "[$inst getName]/D"
        }
    }
    return $pins
}

# Signal pins of every net, by net name
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Marks the nets whose pins differ from a snapshot, so that the route stage routes them again
proc mark_changed_nets {before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[odb::dbBoolProperty_find $net $::eco_net_property] eq "NULL"} {
            odb::dbBoolProperty_create $net $::eco_net_property 1
            incr count
        }
    }
    return $count
}

proc is_eco_cell {inst} {
    expr {[odb::dbBoolProperty_find $inst $::eco_cell_property] ne "NULL"}
}

# Locks every cell of the 1.0 layout where it stands and returns their states, to restore after
# a placement
proc lock_release_cells {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_eco_cell $inst]} continue
        dict set states [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }
    return $states
}

# Gives the 1.0 cells their placement status back and stops on any that moved
proc release_cells {states} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name state} $states {
        set inst [$block findInst $name]
        lassign $state status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    puts "eco: [dict size $states] cells of the 1.0 layout kept in place, [llength $moved] moved"
    if {[llength $moved]} {
        error "cells of the 1.0 layout moved: [lrange $moved 0 19]"
    }
}
