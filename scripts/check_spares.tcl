# Spare cells of one level: the groups as planned, tied inputs, open outputs, routed tie nets, a
# free spare of each kind near every standard cell, and their share of the cell area

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set limit $::env(SPARE_DISTANCE_UM)
set status 0

proc fail {message} {
    puts "FAIL $message"
    set ::status 1
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_layers {wire} {
    set layers {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set names [list [[$shape getTechLayer] getName]]
        }
        foreach name $names {
            if {$name ni $layers} {
                lappend layers $name
            }
        }
    }
    return $layers
}

proc area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# A tie cell drives a routed net on the tie layers that reaches its own group alone
proc check_tie_net {tie group} {
    set prefix $::env(SPARE_PREFIX)
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        fail "[$tie getName] drives nothing"
        return
    }
    if {[$net getWire] eq "NULL"} {
        fail "tie net [$net getName] has no wire"
    } else {
        foreach layer [wire_layers [$net getWire]] {
            if {$layer ni $::env(SPARE_TIE_LAYERS)} {
                fail "tie net [$net getName] has wire on $layer, above the tie nets' layers"
            }
        }
    }
    if {[llength [$net getBTerms]]} {
        fail "tie net [$net getName] reaches a port"
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![string match ${prefix}g${group}_* [$inst getName]]} {
            fail "tie net [$net getName] reaches [$inst getName], outside group $group"
        }
    }
}

# Plan
# SPARE_KINDS holds kind, cell, count and tie level; SPARE_TIES holds level and cell.
set kinds [dict create]
foreach {kind master count level} $::env(SPARE_KINDS) {
    dict set kinds $kind [list $master $count $level]
}
set ties [dict create]
foreach {level master} $::env(SPARE_TIES) {
    dict set ties $level $master
}

# Groups
set groups [dict create]
set group_ties [dict create]
set group_spares [dict create]
set spare_area 0.0
set cell_area 0.0
set released {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    set name [$inst getName]
    if {![string match ${prefix}* $name]} {
        lappend released $inst
        continue
    }
    set spare_area [expr {$spare_area + [area $inst]}]
    if {![$inst isDoNotTouch]} {
        fail "$name is not marked dont-touch"
    }
    if {![regexp "^${prefix}g(\\d+)_(?:tie_(\[a-z\]+)(?:_\\d+)?|(\\w+)_(\\d+))\$" $name -> group tie kind index]} {
        fail "$name has the spare prefix but no group, kind and index"
        continue
    }
    if {$tie ne ""} {
        if {![dict exists $ties $tie] || [[$inst getMaster] getName] ne [dict get $ties $tie]} {
            fail "$name is a [[$inst getMaster] getName], not a planned tie cell"
        }
        dict set group_ties $group $tie [concat [expr {[dict exists $group_ties $group $tie] ? [dict get $group_ties $group $tie] : {}}] [list $inst]]
        dict incr groups $group 0
    } else {
        if {![dict exists $kinds $kind] || [[$inst getMaster] getName] ne [lindex [dict get $kinds $kind] 0]} {
            fail "$name is a [[$inst getMaster] getName], not a planned spare of kind $kind"
            continue
        }
        dict lappend group_spares $group [list $kind $inst]
        dict incr groups $group 0
    }
}
puts "spares: [dict size $groups] groups, [llength $released] released standard cells"
if {[dict size $groups] != $::env(SPARE_GROUPS)} {
    fail "[dict size $groups] groups, the plan has $::env(SPARE_GROUPS)"
}

# A spare is taken by a fix once its output drives a net, and only while fixes are expected. A
# taken spare keeps its place in the group's count, but no longer serves the reach.
set expected_taken [expr {[info exists ::env(SPARE_TAKEN)] ? $::env(SPARE_TAKEN) : 0}]
proc spare_taken {inst} {
    if {!$::expected_taken} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])}]
        }
    }
    return 0
}

# Each group: its kinds and ties, tied inputs, open outputs and routed tie nets
set taken {}
set places [dict create]
set checked_inputs 0
set checked_outputs 0
foreach group [lsort [dict keys $groups]] {
    set counts [dict create]
    set tie_cells [expr {[dict exists $group_ties $group] ? [dict get $group_ties $group] : {}}]
    foreach entry [expr {[dict exists $group_spares $group] ? [dict get $group_spares $group] : {}}] {
        lassign $entry kind inst
        dict incr counts $kind
        set level [lindex [dict get $kinds $kind] 2]
        if {[spare_taken $inst]} {
            lappend taken [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] of a taken spare is open"
                }
            }
            continue
        }
        dict lappend places $kind [centre $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr checked_inputs
                if {$net eq "NULL"} {
                    fail "$pin is not tied"
                    continue
                }
                set drivers [lmap tie [expr {[dict exists $tie_cells $level] ? [dict get $tie_cells $level] : {}}] { $tie getName }]
                set driven 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[$other getInst] getName] in $drivers} {
                        set driven 1
                    }
                }
                if {!$driven} {
                    fail "$pin is not on the $level tie cell of group $group (net [$net getName])"
                }
            } elseif {[$iterm isOutputSignal]} {
                incr checked_outputs
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "$pin drives net [$net getName], but a spare's output is left open"
                }
            }
        }
    }
    dict for {kind plan} $kinds {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != [lindex $plan 1]} {
            fail "group $group has $found spares of kind $kind, the plan has [lindex $plan 1]"
        }
    }
    dict for {level master} $ties {
        if {![dict exists $tie_cells $level]} {
            fail "group $group has no $level tie cell"
            continue
        }
        foreach tie [dict get $tie_cells $level] {
            check_tie_net $tie $group
        }
    }
}
puts "spares: $checked_inputs spare inputs and $checked_outputs spare outputs checked"
puts "FIGURE spares_taken [llength $taken] ([join $taken {, }])"
if {[llength $taken] != $expected_taken} {
    fail "[llength $taken] spares taken by fixes, the plan has $expected_taken"
}
if {!$checked_inputs || !$checked_outputs} {
    fail "no spare pin was checked"
}

# Reach
# The distance runs between cell centres, in x plus y.
set reach 0.0
set farthest {}
foreach inst $released {
    lassign [centre $inst] x y
    foreach kind [dict keys $kinds] {
        set nearest Inf
        foreach place [expr {[dict exists $places $kind] ? [dict get $places $kind] : {}}] {
            lassign $place sx sy
            set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest "[$inst getName] to kind $kind"
        }
    }
}
puts "FIGURE spare_reach_um [format %.3f $reach] ($farthest)"
if {$reach > $limit} {
    fail "spare reach: [format %.3f $reach] um from $farthest, more than $limit um"
}

# Share of the cell area
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
puts "FIGURE spare_area_um2 [format %.3f $spare_area]"
puts "FIGURE spare_share_pct [format %.3f $share]"
if {$share < $::env(SPARE_SHARE_MIN_PCT) || $share > $::env(SPARE_SHARE_MAX_PCT)} {
    fail "spare share: [format %.3f $share]% of the cell area, the plan gives $::env(SPARE_SHARE_MIN_PCT) to $::env(SPARE_SHARE_MAX_PCT)%"
}

if {$status} {
    error "the spare cells do not meet the plan"
}
puts "PASS spares of $::env(SPARE_DB)"
