# Damaged copy of a database (DAMAGE_DB) for the failure run of the targets check

read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc tile {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq "g_tile\[$index\].u_tile"} { return $inst }
    }
    error "no tile $index"
}

switch $::env(DAMAGE_KIND) {
    top {
        # Tile 3 one row up, so its pins miss both neighbours' by 0.27 um
        set inst [tile 3]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + round(0.27 * $units)}]

        # Tile 7 6 um east, into the east strip, so its channel is 10.3 um wide
        set inst [tile 7]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round(6.0 * $units)}] $y

        # Every second cell of the top swapped for its SLVT twin
        set count 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_[RL]$} $name] || [incr count] % 2} continue
            set twin [$db findMaster [regsub {_[RL]$} $name _SL]]
            if {$twin ne "NULL"} { $inst swapMaster $twin }
        }

        # A buffer in the channel east of tile 1
        set box [[tile 1] getBBox]
        set stray [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] channel_damage]
        $stray setLocation [expr {[$box xMax] + round(1.0 * $units)}] [expr {[$box yMin] + round(27.0 * $units)}]
        $stray setPlacementStatus PLACED

        # Unplaced buffers under the hold repair's name
        set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
        for {set index 0} {$index < 1200} {incr index} {
            odb::dbInst_create $block $buffer "hold_damage_$index"
        }
    }

    floorplan {
        # A third of the cells gone before placement
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE" || [incr count] % 3} continue
            odb::dbInst_destroy $inst
        }
    }
}

write_db $::env(DAMAGE_OUT)
