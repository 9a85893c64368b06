# Floorplan, threshold-voltage and hold-buffer targets, one part (TARGET_PART) a session

set part $::env(TARGET_PART)
set figures_file $::env(TARGET_FIGURES)
set failures 0
set figures {}

proc judge {name ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} { incr ::failures }
}

proc figure {name value} {
    puts "FIGURE $name $value"
    dict set ::figures $name $value
}

proc area_of {inst} {
    set box [$inst getBBox]
    expr {double([$box dx]) * [$box dy] / $::units / $::units}
}

# Standard cells that do logic, so no taps, end caps, fill or decap
proc logic_cells {block} {
    lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set inst
    }
}

# SLVT cells and hold buffers of a level
proc cell_shares {level} {
    set block [ord::get_db_block]
    set cells [logic_cells $block]
    set area 0.0
    set slvt 0
    set hold_area 0.0
    set hold_count 0
    foreach inst $cells {
        set cell_area [area_of $inst]
        set area [expr {$area + $cell_area}]
        set master [[$inst getMaster] getName]
        if {[string match *_SL $master]} { incr slvt }
        if {[string match "$::env(TARGET_HOLD_PREFIX)*" [$inst getName]] && [regexp {^(BUF|HB)} $master]} {
            incr hold_count
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set count [llength $cells]
    figure ${level}_cells $count
    figure ${level}_cell_area_um2 [format %.2f $area]
    figure ${level}_slvt_cells $slvt
    figure ${level}_hold_buffers $hold_count
    figure ${level}_hold_buffer_area_um2 [format %.2f $hold_area]
    set slvt_share [expr {100.0 * $slvt / $count}]
    set hold_share [expr {100.0 * $hold_area / $area}]
    figure ${level}_slvt_pct [format %.2f $slvt_share]
    figure ${level}_hold_buffer_area_pct [format %.2f $hold_share]
    judge "$level SLVT" [expr {$slvt_share <= $::env(TARGET_SLVT_PCT)}] \
        [format "%d of %d cells (%.2f%%, at most %s%%)" $slvt $count $slvt_share $::env(TARGET_SLVT_PCT)]
    judge "$level hold buffers" [expr {$hold_share < $::env(TARGET_HOLD_PCT)}] \
        [format "%d buffers named %s*, %.2f of %.2f um2 (%.2f%%, under %s%%)" $hold_count \
            $::env(TARGET_HOLD_PREFIX) $hold_area $area $hold_share $::env(TARGET_HOLD_PCT)]
}

if {$part ne "block"} {
    read_db $::env(TARGET_DB)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    puts "targets: $part on $::env(TARGET_DB)"
}

# Starting utilization on the floorplan databases, the rest on the placed or final ones
switch $part {
    tile_start {
        set core [$block getCoreArea]
        set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
        set area 0.0
        foreach inst [logic_cells $block] { set area [expr {$area + [area_of $inst]}] }
        set utilization [expr {100.0 * $area / $core_area}]
        figure tile_start_utilization_pct [format %.2f $utilization]
        judge "tile start utilization" [expr {abs($utilization - $::env(TARGET_TILE_START_PCT)) <= $::env(TARGET_START_TOLERANCE_PCT)}] \
            [format "%.2f um2 of cells in a core of %.2f um2, %.2f%% (target %s%%, within %s points)" \
                $area $core_area $utilization $::env(TARGET_TILE_START_PCT) $::env(TARGET_START_TOLERANCE_PCT)]
    }

    top_start {
        # The region runs from the west edge of the die to tile 0, over the full height. Every
        # macro takes its halo with it, tile 0 included.
        set tiles [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "tiu_tile"} continue
            set inst
        }]
        if {![llength $tiles]} {
            judge "top start utilization" 0 "no tile is placed"
        } else {
            set die [$block getDieArea]
            set west [$die xMin]
            set east [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
            set region [expr {double($east - $west) * [$die dy] / $units / $units}]
            set halo [expr {round($::env(TARGET_MACRO_HALO) * $units)}]
            set keepout 0.0
            set area 0.0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    set box [$inst getBBox]
                    set x0 [expr {max($west, [$box xMin] - $halo)}]
                    set x1 [expr {min($east, [$box xMax] + $halo)}]
                    set y0 [expr {max([$die yMin], [$box yMin] - $halo)}]
                    set y1 [expr {min([$die yMax], [$box yMax] + $halo)}]
                    if {$x1 > $x0 && $y1 > $y0} {
                        set keepout [expr {$keepout + double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
                    }
                }
            }
            foreach inst [logic_cells $block] { set area [expr {$area + [area_of $inst]}] }
            set free [expr {$region - $keepout}]
            set utilization [expr {100.0 * $area / $free}]
            figure top_start_utilization_pct [format %.2f $utilization]
            judge "top start utilization" [expr {abs($utilization - $::env(TARGET_TOP_START_PCT)) <= $::env(TARGET_START_TOLERANCE_PCT)}] \
                [format "%.2f um2 of cells in %.2f um2 (region %.2f less macros with %.2f um halos %.2f), %.2f%% (target %s%%, within %s points)" \
                    $area $free $region $::env(TARGET_MACRO_HALO) $keepout $utilization $::env(TARGET_TOP_START_PCT) $::env(TARGET_START_TOLERANCE_PCT)]
        }
    }

    tile {
        cell_shares tile
    }

    top {
        cell_shares top

        # Tiles west to east
        set tiles [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "tiu_tile"} continue
            list [[$inst getBBox] xMin] $inst
        }]
        set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
        figure top_tiles [llength $tiles]
        judge "tile row" [expr {[llength $tiles] == $::env(TARGET_TILES)}] "[llength $tiles] tiles placed, $::env(TARGET_TILES) expected"

        # Channels: width, and no cell in them but the middle clock buffers and the end caps and
        # fillers of the rows that the middle channel keeps for them, and from release 1.2 the
        # spare group that serves those buffers
        set widest 0.0
        set intruders {}
        set allowed {}
        for {set k 1} {$k < [llength $tiles]} {incr k} {
            set west_box [[lindex $tiles [expr {$k - 1}]] getBBox]
            set east_box [[lindex $tiles $k] getBBox]
            set x0 [$west_box xMax]
            set x1 [$east_box xMin]
            set widest [expr {max($widest, double($x1 - $x0) / $units)}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "tiu_tile"} continue
                set box [$inst getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(core|cfg)_clk_middle$} [$inst getName]]
                            || [string match spare_* [$inst getName]]} {
                        lappend allowed [$inst getName]
                    } else {
                        lappend intruders [$inst getName]
                    }
                }
            }
        }
        figure top_channel_width_um [format %.3f $widest]
        figure top_channel_cells [llength $intruders]
        judge "channel width" [expr {$widest <= $::env(TARGET_CHANNEL_UM)}] \
            [format "widest %.3f um, at most %s um" $widest $::env(TARGET_CHANNEL_UM)]
        judge "channel cells" [expr {![llength $intruders]}] \
            "[llength $intruders] cells in the channels [lrange $intruders 0 4], besides [llength $allowed] end caps, fillers, middle clock buffers and spares"

        # Facing pins: every net between tile k and tile k+1 ends on one layer at one height
        set position {}
        for {set k 0} {$k < [llength $tiles]} {incr k} { dict set position [lindex $tiles $k] $k }
        set pairs 0
        set worst 0.0
        set faults {}
        foreach net [$block getNets] {
            set ends {}
            foreach iterm [$net getITerms] {
                if {[dict exists $position [$iterm getInst]]} { lappend ends $iterm }
            }
            if {[llength $ends] != 2} continue
            lassign $ends first second
            if {[dict get $position [$first getInst]] > [dict get $position [$second getInst]]} {
                lassign [list $second $first] first second
            }
            if {[dict get $position [$second getInst]] - [dict get $position [$first getInst]] != 1} continue
            set shapes {}
            foreach iterm [list $first $second] {
                set layers {}
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
                }
                set box [$iterm getBBox]
                lappend shapes [list [lsort -unique $layers] [expr {[$box yMin] + [$box yMax]}] [$box xMin] [$box xMax]]
            }
            lassign $shapes west east
            set offset [expr {abs([lindex $west 1] - [lindex $east 1]) / 2.0 / $units}]
            set worst [expr {max($worst, $offset)}]
            set west_name "[[$first getInst] getName]/[[$first getMTerm] getName]"
            set east_name "[[$second getInst] getName]/[[$second getMTerm] getName]"
            if {[lindex $west 0] ne [lindex $east 0] || $offset != 0} {
                lappend faults [format "%s (%s) and %s (%s) %.3f um apart" $west_name [lindex $west 0] \
                    $east_name [lindex $east 0] $offset]
            }
            set west_tile [[$first getInst] getBBox]
            set east_tile [[$second getInst] getBBox]
            if {[lindex $west 3] != [$west_tile xMax] || [lindex $east 2] != [$east_tile xMin]} {
                lappend faults "$west_name and $east_name are not on the facing edges"
            }
            incr pairs
        }
        # Every signal input of a tile but its clock faces an output of its neighbour
        set inputs 0
        foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ne "core_clk"} {
                incr inputs
            }
        }
        set expected [expr {([llength $tiles] - 1) * $inputs}]
        figure top_facing_pairs $pairs
        figure top_facing_offset_um [format %.3f $worst]
        judge "facing pins" [expr {![llength $faults] && $pairs == $expected}] \
            [format "%d pairs (%d expected), worst offset %.3f um %s" $pairs $expected $worst [lrange $faults 0 4]]
    }

    block {
        # Whole block: the top's own cells and every tile
        foreach file $::env(TARGET_INPUTS) {
            set channel [open $file]
            foreach line [split [read $channel] \n] {
                if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} { dict set figures $name $value }
            }
            close $channel
        }
        set tiles [dict get $figures top_tiles]
        foreach name {cells cell_area_um2 slvt_cells hold_buffer_area_um2} {
            set total($name) [expr {[dict get $figures top_$name] + $tiles * [dict get $figures tile_$name]}]
        }
        set slvt_share [expr {100.0 * $total(slvt_cells) / $total(cells)}]
        set hold_share [expr {100.0 * $total(hold_buffer_area_um2) / $total(cell_area_um2)}]
        figure block_slvt_pct [format %.2f $slvt_share]
        figure block_hold_buffer_area_pct [format %.2f $hold_share]
        judge "block SLVT" [expr {$slvt_share <= $::env(TARGET_SLVT_PCT)}] \
            [format "%d of %d cells (%.2f%%, at most %s%%)" $total(slvt_cells) $total(cells) $slvt_share $::env(TARGET_SLVT_PCT)]
        judge "block hold buffers" [expr {$hold_share < $::env(TARGET_HOLD_PCT)}] \
            [format "%.2f of %.2f um2 (%.2f%%, under %s%%)" $total(hold_buffer_area_um2) $total(cell_area_um2) \
                $hold_share $::env(TARGET_HOLD_PCT)]
    }

    default {
        error "unknown part $part"
    }
}

set channel [open $figures_file w]
dict for {name value} $figures { puts $channel "FIGURE $name $value" }
close $channel
if {$failures} {
    puts "targets: $failures failures in $part"
    exit 1
}
