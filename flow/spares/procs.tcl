# Procedures shared by the spare cell stages

# Reads a layout from its database or from its DEF, with the LEFs that are not read yet
proc read_layout {path} {
    if {[file extension $path] ne ".def"} {
        read_db $path
        return
    }
    if {[[ord::get_db] getTech] eq "NULL"} {
        read_lef $::env(TECH_LEF)
        foreach lef $::env(CELL_LEFS) {
            read_lef $lef
        }
    }
    foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
        read_lef $lef
    }
    read_def $path

    # A DEF holds no supply rules, so the grid's are given again for the new cells
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
}

# Placed standard cells, without taps, fill, end caps or blocks
proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} continue
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
        lappend cells $inst
    }
    return $cells
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_area_um2 {inst} {
    set master [$inst getMaster]
    expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}
}

# Grid squares by row, then by column
proc compare_squares {a b} {
    lassign $a row_a column_a
    lassign $b row_b column_b
    if {$row_a != $row_b} {
        return [expr {$row_a < $row_b ? -1 : 1}]
    }
    expr {$column_a < $column_b ? -1 : ($column_a > $column_b)}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Places each cell of a group in the free sites nearest to the group's centre, the widest first,
# within a square window about the centre, and returns the largest distance from the centre, or -1
# with the cells unplaced where the window has too few free sites. A site is free only where the
# cell's own M2 metal clears the released M2 wires and every signal pin keeps an M2 track free.
proc place_group {cells centre window wired} {
    set block [ord::get_db_block]
    lassign $centre cx cy
    set x0 [microns [expr {$cx - $window}]]
    set x1 [microns [expr {$cx + $window}]]
    set y0 [microns [expr {$cy - $window}]]
    set y1 [microns [expr {$cy + $window}]]

    # Rows in the window, with the cells and released M2 wires on each
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend rows $row
    }
    set blocked [dict create]
    set wires [dict create]
    set reach [microns 1.0]
    foreach row $rows {
        set name [$row getName]
        dict set wires $name {}
        if {![dict exists $wired $name]} continue
        dict set wires $name [lmap rect [dict get $wired $name] {
            if {[lindex $rect 2] < $x0 - $reach || [lindex $rect 0] > $x1 + $reach} continue
            set rect
        }]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            dict lappend blocked [$row getName] [list [$box xMin] [$box xMax]]
        }
    }

    set worst 0.0
    set ordered [lsort -decreasing -integer -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
    foreach entry $ordered {
        lassign $entry inst width
        set master [$inst getMaster]
        set best {}
        foreach row [lsort -command [list compare_row_distance $cy] $rows] {
            set row_box [$row getBBox]
            set row_y [to_microns [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
            if {$best ne "" && abs($row_y - $cy) >= [lindex $best 0]} break
            set site [[$row getSite] getWidth]
            set origin [$row_box xMin]
            set orient [$row getOrient]
            set shapes [master_shapes $master $orient]
            set row_wires [dict get $wires [$row getName]]
            set taken [lsort -integer -index 0 [expr {[dict exists $blocked [$row getName]] ? [dict get $blocked [$row getName]] : {}}]]
            set row_end [expr {min([$row_box xMax], $x1)}]
            lappend taken [list $row_end $row_end]
            set free_from [expr {max($origin, $x0)}]
            foreach span $taken {
                lassign $span start end
                set free_to [expr {min($start, $row_end)}]
                set low [expr {$origin + int(ceil(double($free_from - $origin) / $site)) * $site}]
                set high [expr {$origin + int(floor(double($free_to - $width - $origin) / $site)) * $site}]
                set free_from [expr {max($free_from, $end)}]
                if {$low > $high} continue

                # Sites of the span from the nearest outwards, until one fits or none can be nearer
                set wanted [expr {[microns $cx] - $width / 2}]
                set nearest [expr {max($low, min($high, $origin + round(double($wanted - $origin) / $site) * $site))}]
                for {set step 0} {1} {incr step} {
                    set tried 0
                    foreach x [lsort -unique -integer [list [expr {$nearest - $step * $site}] [expr {$nearest + $step * $site}]]] {
                        if {$x < $low || $x > $high} continue
                        incr tried
                        set distance [expr {abs([to_microns [expr {$x + $width / 2}]] - $cx) + abs($row_y - $cy)}]
                        if {$best ne "" && $distance >= [lindex $best 0]} continue
                        if {[fits_wires $shapes $x [$row_box yMin] $row_wires]} {
                            set best [list $distance $row $x]
                        }
                    }
                    if {!$tried} break
                    set gap [expr {abs([to_microns [expr {$step * $site}]]) + abs($row_y - $cy)}]
                    if {$best ne "" && $gap >= [lindex $best 0] + [to_microns $width]} break
                }
            }
        }
        if {$best eq ""} {
            puts "spares: no free sites for [$inst getName] within $window um"
            foreach cell $cells {
                $cell setPlacementStatus UNPLACED
            }
            return -1
        }
        lassign $best distance row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        dict lappend blocked [$row getName] [list $x [expr {$x + $width}]]
        set worst [expr {max($worst, $distance)}]
    }
    return $worst
}

proc compare_row_distance {cy a b} {
    set da [expr {abs([to_microns [expr {([[$a getBBox] yMin] + [[$a getBBox] yMax]) / 2}]] - $cy)}]
    set db [expr {abs([to_microns [expr {([[$b getBBox] yMin] + [[$b getBBox] yMax]) / 2}]] - $cy)}]
    if {$da != $db} {
        return [expr {$da < $db ? -1 : 1}]
    }
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# A master's own M2 metal and its signal pins' M1 shapes, in its orientation in a row, relative to
# its origin: {m2 RECTS pins {RECTS ...}}
proc master_shapes {master orient} {
    set key "[$master getName] $orient"
    if {[info exists ::spare_master_shapes($key)]} {
        return $::spare_master_shapes($key)
    }
    set height [$master getHeight]
    set flip [expr {$orient in {MX FS}}]
    set m2 {}
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_rects {}
        set on_m2 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [flip_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $height $flip]
                switch [[$box getTechLayer] getName] {
                    M1 { lappend pin_rects $rect }
                    M2 { lappend m2 $rect; set on_m2 1 }
                }
            }
        }
        if {[$mterm getIoType] in {INPUT OUTPUT} && !$on_m2} {
            lappend pins $pin_rects
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M2"} continue
        lappend m2 [flip_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $height $flip]
    }
    set ::spare_master_shapes($key) [list m2 $m2 pins $pins]
}

proc flip_rect {rect height flip} {
    if {!$flip} {
        return $rect
    }
    lassign $rect x0 y0 x1 y1
    list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]
}

# Whether a cell at this place keeps its own M2 metal clear of the wires and leaves each signal pin
# an M2 track on which a via can land
proc fits_wires {shapes x y wires} {
    set end_space $::spare_m2_end_space
    set side_space $::spare_m2_side_space
    foreach rect [dict get $shapes m2] {
        lassign $rect rx0 ry0 rx1 ry1
        if {[touches_wire [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}] $wires $end_space $side_space]} {
            return 0
        }
    }
    set half [expr {$::spare_m2_landing / 2}]
    foreach pin [dict get $shapes pins] {
        set open 0
        foreach rect $pin {
            lassign $rect rx0 ry0 rx1 ry1
            set px [expr {$x + ($rx0 + $rx1) / 2}]
            foreach track $::spare_m2_tracks {
                if {$track <= $y + $ry0 || $track >= $y + $ry1} continue
                if {![touches_wire [expr {$px - $half}] [expr {$track - 9}] [expr {$px + $half}] [expr {$track + 9}] \
                        $wires $end_space $side_space]} {
                    set open 1
                    break
                }
            }
            if {$open} break
        }
        if {!$open} {
            return 0
        }
    }
    return 1
}

proc touches_wire {x0 y0 x1 y1 wires end_space side_space} {
    foreach wire $wires {
        lassign $wire wx0 wy0 wx1 wy1
        if {$wx0 - $end_space < $x1 && $x0 < $wx1 + $end_space && $wy0 - $side_space < $y1 && $y0 < $wy1 + $side_space} {
            return 1
        }
    }
    return 0
}

# Locks every placed cell but the given ones and returns their states, to restore after a placement
proc lock_cells_except {cells} {
    set skip [dict create]
    foreach inst $cells {
        dict set skip [$inst getName] 1
    }
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $skip [$inst getName]]} continue
        dict set states [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }
    return $states
}

# Gives the released cells their placement status back and stops on any that moved
proc restore_cells {states} {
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
    puts "spares: [dict size $states] released cells kept in place, [llength $moved] moved"
    if {[llength $moved]} {
        error "released cells moved: [lrange $moved 0 19]"
    }
}

# The tie nets of the spares
proc spare_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${::spare_prefix}* [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# The point of the list nearest to the middle of the box around them
proc nearest_to_middle {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set best {}
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $point]
        }
    }
    lindex $best 1
}

# Makes one group with its tie cells and nets, places it about its centre, and returns its cells
# and their largest distance from the centre
proc add_group {number centre} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set group [format "%sg%03d" $::spare_prefix $number]
    set nets [dict create]
    set members {}
    foreach {level master_name} $::spare_ties {
        set net [odb::dbNet_create $block ${group}_$level]
        $net setSigType SIGNAL
        dict set nets $level $net
        set tie [odb::dbInst_create $block [$db findMaster $master_name] ${group}_tie_$level]
        [output_iterm $tie] connect $net
        lappend members $tie
    }
    foreach {kind master_name count level} $::spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set spare [odb::dbInst_create $block [$db findMaster $master_name] ${group}_${kind}_$index]
            foreach iterm [$spare getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                $iterm connect [dict get $nets $level]
            }
            lappend members $spare
        }
    }

    set window $::spare_window
    while {[set spread [place_group $members $centre $window $::spare_wired]] < 0} {
        set window [expr {2 * $window}]
        if {$window > 8 * $::spare_window} {
            error "$group finds too few free sites within $window um of its centre"
        }
    }
    puts "spares: $group at [format {%.3f %.3f} {*}$centre], its cells up to [format %.3f $spread] um away"

    # Spares far from their tie cells
    # A spare farther than the tie reach from every tie cell of its level in the group gets a tie
    # cell of its own beside it, so that no tie net grows long enough to break the slew limit.
    set ties [dict create]
    foreach {level master_name} $::spare_ties {
        dict set ties $level [list [list [$block findInst ${group}_tie_$level] [dict get $nets $level]]]
    }
    set added [dict create]
    foreach inst [lrange $members [dict size $::spare_ties] end] {
        lassign [cell_centre $inst] x y
        foreach {level master_name} $::spare_ties {
            set pins [lmap iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[dict get $nets $level] getName]} continue
                set iterm
            }]
            if {![llength $pins]} continue

            # The nearest tie cell of the level, or a new one beside the spare
            set nearest {}
            foreach entry [dict get $ties $level] {
                lassign [cell_centre [lindex $entry 0]] tx ty
                set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance [lindex $entry 1]]
                }
            }
            lassign $nearest distance net
            if {$distance > $::spare_tie_reach} {
                dict incr added $level
                set suffix ${level}_[dict get $added $level]
                set net [odb::dbNet_create $block ${group}_$suffix]
                $net setSigType SIGNAL
                set tie [odb::dbInst_create $block [$db findMaster $master_name] ${group}_tie_$suffix]
                [output_iterm $tie] connect $net
                set window $::spare_window
                while {[place_group [list $tie] [list $x $y] $window $::spare_wired] < 0} {
                    set window [expr {2 * $window}]
                    if {$window > 8 * $::spare_window} {
                        error "[$tie getName] finds no free site within $window um of [$inst getName]"
                    }
                }
                dict lappend ties $level [list $tie $net]
                dict set nets $suffix $net
                lappend members $tie
            }
            if {[$net getName] eq [[dict get $nets $level] getName]} continue
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }

    # A group tie cell whose loads all went to nearer ones is taken out with its net
    foreach {level master_name} $::spare_ties {
        set net [dict get $nets $level]
        if {[llength [$net getITerms]] > 1} continue
        set tie [$block findInst ${group}_tie_$level]
        set members [lsearch -all -inline -not -exact $members $tie]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        dict unset nets $level
    }

    foreach inst $members {
        $inst setDoNotTouch 1
    }
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
    list $members $spread
}

# Places of the spares by kind
proc kind_places {spares} {
    set places [dict create]
    foreach inst $spares {
        if {[string match ${::spare_prefix}g*_tie_* [$inst getName]]} continue
        if {![regexp "^${::spare_prefix}g\\d+_(\\w+)_\\d+\$" [$inst getName] -> kind]} continue
        dict lappend places $kind [cell_centre $inst]
    }
    return $places
}

# Distance from a point to the nearest spare of its farthest kind
proc point_reach {x y places} {
    set reach 0.0
    dict for {kind centres} $places {
        set nearest Inf
        foreach centre $centres {
            lassign $centre sx sy
            set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
        }
        set reach [expr {max($reach, $nearest)}]
    }
    return $reach
}

# The cell farthest from a spare of some kind, with that distance. A cell within the distance of
# a group's centre plus the group's spread is passed over, since no kind of that group is farther.
proc farthest_cell {cells groups places limit} {
    set far [list 0.0 {}]
    foreach inst $cells {
        lassign [cell_centre $inst] x y
        set bound Inf
        foreach group $groups {
            lassign $group centre spread
            lassign $centre gx gy
            set bound [expr {min($bound, abs($gx - $x) + abs($gy - $y) + $spread)}]
        }
        if {$bound <= $limit} continue
        set reach [point_reach $x $y $places]
        if {$reach > [lindex $far 0]} {
            set far [list $reach [list $x $y]]
        }
    }
    return $far
}

# Largest distance from a cell to its nearest spare of one kind, over every cell and kind
proc spare_reach {cells spares} {
    set places [kind_places $spares]
    set reach 0.0
    foreach inst $cells {
        lassign [cell_centre $inst] x y
        set reach [expr {max($reach, [point_reach $x $y $places])}]
    }
    return $reach
}

# Turns a routed net's wire into special wiring of the same rectangles and vias, which the router
# takes as fixed
proc hold_as_special {net wire} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# Released wires on one layer by row, as rectangles in database units
proc wired_rects {layer_name} {
    set block [ord::get_db_block]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] [[$row getBBox] yMax] [$row getName] }]]
    set starts [lmap row $rows { lindex $row 0 }]
    set rects [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getName] ne $layer_name} continue
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            set index [expr {max(0, [lsearch -sorted -integer -bisect $starts $y0])}]
            while {$index > 0 && [lindex $starts [expr {$index - 1}]] == [lindex $starts $index]} {
                incr index -1
            }
            for {} {$index < [llength $rows]} {incr index} {
                lassign [lindex $rows $index] row_y0 row_y1 name
                if {$row_y0 >= $y1} break
                if {$row_y1 <= $y0} continue
                dict lappend rects $name [list [$shape xMin] $y0 [$shape xMax] $y1]
            }
        }
    }
    return $rects
}
