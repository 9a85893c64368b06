# Holds a tile DEF (CHECK_DEF, of stage CHECK_STAGE floorplan or place) to its floorplan and scan targets

source flow/common/views.tcl
source flow/tile/settings.tcl

set utilization_tolerance 0.02
set aspect_range {3.5 4.5}
set pass_layers $pin_layers
set through_cells {^(BUF|INV|HB)}
set clock_gate_cells {^ICG}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage $::env(CHECK_STAGE)
set failures 0

proc judge {name ok text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc layer_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [to_microns [$die dx]]
set height [to_microns [$die dy]]
set corridor_bottom [microns [expr {$height - $corridor_height}]]

# The last row's rails, and the strap ends that meet them, straddle the core edge by up to 23 nm
set rail_overhang [microns 0.03]
set corridor_inside [expr {$corridor_bottom + $rail_overhang}]

# Outline and utilization
set aspect [expr {$height / $width}]
judge aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "%.2f x %.2f um, height over width %.2f" $width $height $aspect]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set utilization [expr {[cell_area] / $core_area}]
if {$stage eq "floorplan"} {
    judge utilization [expr {abs($utilization - $tile_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% at start, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $tile_utilization}]]
} else {
    puts [format "NOTE utilization: %.1f%% after placement" [expr {100 * $utilization}]]
}

# Corridor: an M6 blockage over the band, no supply, no cell and no M6 wiring in it
set covered 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $corridor_layer} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= $corridor_bottom && [$box yMax] >= [$die yMax]} {
        set covered 1
    }
}
judge corridor_blockage $covered "an $corridor_layer routing blockage covers the north band above [to_microns $corridor_bottom] um"

set intruders {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box [$die xMin] $corridor_inside [$die xMax] [$die yMax]]} {
                lappend intruders "[$net getName] [expr {[$box isVia] ? {via} : [[$box getTechLayer] getName]}] [to_microns [$box yMin]] to [to_microns [$box yMax]] um"
            }
        }
    }
}
judge corridor_supply [expr {![llength $intruders]}] "no supply wire in the corridor [lrange $intruders 0 4]"

set cells {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] [$die xMin] $corridor_bottom [$die xMax] [$die yMax]]} {
        lappend cells [$inst getName]
    }
}
judge corridor_cells [expr {![llength $cells]}] "no cell in the corridor [lrange $cells 0 4]"

# Pins: pairs on one track of M4 or M6, forward bundles west to east, returns east to west
set ports {}
set highest 0
set pin_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
        lappend pin_faults "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer_name [[$box getTechLayer] getName]
    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    set side inside
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMax] == [$die yMax]} { set side north }
    dict set ports $name [list $layer_name $side [expr {([$box yMin] + [$box yMax]) / 2}] $box]
}

set pairs 0
dict for {name place} $ports {
    lassign $place layer_name side y box
    if {$name eq $clock_port} {
        set ok [expr {$layer_name eq $clock_pin_layer && [$box yMin] >= $corridor_bottom && $side eq "north"}]
        if {!$ok} { lappend pin_faults "$name is on $layer_name at the $side edge, not in the corridor" }
        continue
    }
    if {[overlaps $box [$die xMin] $corridor_bottom [$die xMax] [$die yMax]]} {
        lappend pin_faults "$name lies in the corridor"
    }
    if {$layer_name ni $pass_layers} {
        lappend pin_faults "$name is on $layer_name"
    }
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$grid eq "NULL" || $y ni [$grid getGridY]} {
        lappend pin_faults "$name is off the $layer_name tracks"
    }
    if {![regexp {^(.+)_(in|out)(\[[0-9]+\])?$} $name -> bundle direction bit]} {
        lappend pin_faults "$name belongs to no bundle"
        continue
    }
    set returning [expr {$bundle in $pin_return_bundles}]
    set expected [expr {($direction eq "in") == !$returning ? "west" : "east"}]
    if {$side ne $expected} {
        lappend pin_faults "$name is on the $side edge, not $expected"
    }
    if {$direction ne "in"} continue
    set twin "${bundle}_out$bit"
    if {![dict exists $ports $twin]} {
        lappend pin_faults "$name has no twin $twin"
        continue
    }
    lassign [dict get $ports $twin] twin_layer twin_side twin_y
    if {$twin_layer ne $layer_name || $twin_y != $y} {
        lappend pin_faults [format "%s (%s, %.3f) and %s (%s, %.3f) differ" $name $layer_name [to_microns $y] $twin $twin_layer [to_microns $twin_y]]
    }
    incr pairs
}
judge pins [expr {![llength $pin_faults]}] "$pairs pairs on one track each [lrange $pin_faults 0 5]"

# Routing layers: pins, supply and wires up to the top layer, and the stage settings within it
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set top_level [layer_level $top_routing_layer]
set signal_top [lindex [split $signal_layers -] 1]
judge routing_layers [expr {$highest <= $top_level && [layer_level $signal_top] <= $top_level}] \
    "highest shape on level $highest, signal layers $signal_layers, limit $top_routing_layer"

# Scan chains (after stitching)
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::clock_gate_cells $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::through_cells $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan output ports reached from a net through buffers and inverters
proc scan_loads {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    if {$depth > 16} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp $::through_cells [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

if {$stage eq "place"} {
    set total 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} { incr total }
    }
    set chain_faults {}
    set counts {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set end "$scan_out_port\[$chain\]"
        set count 0
        set clocks {}
        while {$count <= $total} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend chain_faults "chain $chain reaches [llength $loads] scan inputs after $count flops: [lmap l $loads {expr {[lindex $l 0] eq {flop} ? [[lindex $l 1] getName] : [lindex $l 1]}}] from [$net getName]"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                if {$object ne $end} { lappend chain_faults "chain $chain ends at $object" }
                break
            }
            incr count
            dict set clocks [clock_root [$object findITerm CLK]] 1
            set net [[$object findITerm QN] getNet]
        }
        if {[dict keys $clocks] ne $clock_port} {
            lappend chain_faults "chain $chain has clocks {[dict keys $clocks]}"
        }
        lappend counts $count
    }
    set sum [tcl::mathop::+ {*}$counts]
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$sum != $total} {
        lappend chain_faults "$sum of $total scan flops are on chains"
    }
    if {$spread > 1} {
        lappend chain_faults "chain lengths differ by $spread"
    }
    judge chains [expr {![llength $chain_faults]}] "$scan_chains chains of {$counts} flops on $clock_port [lrange $chain_faults 0 5]"

    # Scan enable: its tree reaches the SE pin of every scan flop and clock gate
    set reached 0
    set pending [list [[$block findBTerm $scan_enable_port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            } elseif {[regexp $through_cells [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    set enables 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SE] ne "NULL"} { incr enables }
    }
    judge scan_enable [expr {$reached == $enables}] "$scan_enable_port reaches $reached of $enables SE pins"
}

if {$failures} {
    puts "$failures floorplan checks failed"
    exit 1
}
puts "floorplan checks passed"
