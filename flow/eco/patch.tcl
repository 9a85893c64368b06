# Functional patch of the routed 1.0 top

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

# Timing of the 1.0 layout on its sign-off parasitics
read_signoff_parasitics
report_eco_timing "of the 1.0 layout" {}

set db [ord::get_db]
set block [ord::get_db_block]
set before [net_pins]

# Plan
# Each line of the plan is a Tcl list: port_buffer, cell, register, connect, rewire, clock,
# remove or figure.
set file [open $::env(ECO_PLAN)]
set plan [lmap line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set line
}]
close $file

# The net that the 1.0 logic reads behind an input port, past its port buffer and any hold
# buffers, each of them its net's only load
proc logic_net {net} {
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} break
        set inst [[lindex $loads 0] getInst]
        if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} break
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "NULL"} break
        set net $output
    }
    return $net
}

# Net of a plan reference: a net of the patch, a port, or an instance's pin
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin fallback
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        port {
            if {[dict exists $::port_buffers $name]} {
                return [$block findNet [dict get $::port_buffers $name]]
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "plan: no port $name with a net"
            }
            set net [logic_net [$bterm getNet]]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "plan: no pin $name/$pin in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [expr {$fallback eq "" ? "${name}_$pin" : $fallback}]]
                $iterm connect $net
            }
        }
        default {
            error "plan: unknown reference $reference"
        }
    }
    return $net
}

# Port buffers
# An input that the 1.0 logic left unread has no port buffer, so it gets one like every other
# input, and the new logic reads the buffer's output.
set added {}
set port_buffers {}
foreach line $plan {
    lassign $line kind name port net_name
    if {$kind ne "port_buffer"} continue
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "plan: no port $port with a net"
    }
    set port_net [$bterm getNet]
    if {[llength [$port_net getITerms]]} {
        error "plan: port $port is read in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $eco_port_buffer] $name]
    odb::dbBoolProperty_create $inst $eco_cell_property 1
    lappend added $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect [odb::dbNet_create $block $net_name]
        } else {
            $iterm connect $port_net
        }
    }
    dict set port_buffers $port $net_name
}

# New cells
# The registers keep the names that synthesis gave them. They are plain flops, so they stay off
# the scan chains.
foreach line $plan {
    lassign $line kind name master
    if {$kind ni {cell register}} continue
    if {[$block findInst $name] ne "NULL"} {
        error "plan: $name is in the layout already"
    }
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "plan: no cell $master"
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    odb::dbBoolProperty_create $inst $eco_cell_property 1
    lappend added $inst
}

# Their connections
foreach line $plan {
    lassign $line kind name pin
    if {$kind ne "connect"} continue
    [[$block findInst $name] findITerm $pin] connect [reference_net [lrange $line 3 end]]
}

# Changed register pins
set loose {}
set endpoints {}
foreach line $plan {
    lassign $line kind name pin
    if {$kind ne "rewire"} continue
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net [lrange $line 3 end]]
    lappend endpoints "$name/$pin"
    if {$old ne "NULL"} {
        lappend loose [$old getName]
    }
}
puts "eco: [llength $added] cells added, [llength $endpoints] register pins rewired"

# Dead logic
# Walking back from each net that lost its register pin, a cell goes when none of its outputs
# has a load left. Registers, macros and ports end the walk.
set removed {}
while {[llength $loose]} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [is_eco_cell $driver]} continue
    if {[llength [lsearch -all -inline [lmap mterm [$master getMTerms] { $mterm getSigType }] CLOCK]]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            lappend inputs [$pin_net getName]
        }
    }
    set used 0
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} { set used 1 }
        }
        if {[llength [$output getBTerms]]} { set used 1 }
    }
    if {$used} continue
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    lappend loose {*}$inputs
}
puts "eco: [llength $removed] cells removed"
foreach line [lsort $removed] {
    puts "  removed [join $line]"
}

# The sign-off configuration names the plan's removals, so any other outcome is reported
set planned [lsort [lmap line $plan {
    if {[lindex $line 0] ne "remove"} continue
    lrange $line 1 2
}]]
if {$planned ne [lsort $removed]} {
    puts "eco: the layout's removals differ from the plan's: [lsort $removed] against $planned"
}
foreach line $plan {
    lassign $line kind figure value
    if {$kind eq "figure" && $figure eq "cells_added" && $value != [llength $added]} {
        puts "eco: [llength $added] cells added against $value in the plan"
    }
}

# Starting places
# Each new cell starts at the mean of the pins it connects to: the drivers of its inputs and
# the loads of its outputs. Cells that connect only to new cells take their neighbours' places,
# so the estimate is repeated until it settles.
set places {}
foreach inst $added {
    dict set places [$inst getName] {}
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
                set name [[$other getInst] getName]
                if {[dict exists $places $name]} {
                    if {[dict get $places $name] ne {}} {
                        lappend points [dict get $places $name]
                    }
                } else {
                    lappend points [pin_center $other]
                }
            }
            if {!$output} {
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {$found} { lappend points [list $x $y] }
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set places [$inst getName] [list $x $y]
        }
    }
}
foreach inst $added {
    set place [dict get $places [$inst getName]]
    if {$place eq {}} {
        error "[$inst getName] connects to nothing placed"
    }
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Clock pins of new registers
# Each one joins the leaf net of its clock's tree whose driver is nearest to it.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {[is_eco_cell $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        dict set leaves [[$iterm getNet] getName] 1
    }
}
foreach line $plan {
    lassign $line kind name pin port
    if {$kind ne "clock"} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict keys $leaves] {
        set net [$block findNet $leaf]
        if {[clock_root $net] ne $port} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
    }
    if {$best eq ""} {
        error "no leaf net of $port for $name"
    }
    [$inst findITerm $pin] connect [lindex $best 0]
    puts "eco: $name/$pin on [[lindex $best 0] getName], [format %.1f [to_microns [lindex $best 1]]] um from its driver"
}

# Every net whose pins changed is routed again later
puts "eco: [mark_changed_nets $before] nets to route again"
foreach net [$block getNets] {
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven && ![llength [$net getBTerms]] && [odb::dbBoolProperty_find $net $eco_net_property] ne "NULL"} {
        error "net [$net getName] has no driver"
    }
}

write_stage $::env(STAGE_OUT)
