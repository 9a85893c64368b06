# Damaged copies of a layout with spare cells, one fault a copy, for the spare check to fail on

read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont-touch in the layout, and again after the edit
proc spare_flags {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch $value }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch $value }
    }
}
spare_flags 0

switch $::env(DAMAGE_CASE) {
    group {
        # The flip-flops of the first group are gone, so cells near it lose their nearest flop
        foreach inst [$block getInsts] {
            if {[string match spare_g001_flop_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    input {
        # One input of a spare NAND2 comes off its tie net
        [[$block findInst spare_g002_nand2_0] findITerm A] disconnect
    }
    output {
        # The output of a spare inverter drives the input of the other inverter of its group
        set inst [$block findInst spare_g003_inv_0]
        set other [$block findInst spare_g003_inv_1]
        set net [odb::dbNet_create $block damaged_spare_output]
        [$other findITerm A] disconnect
        [$inst findITerm Y] connect $net
        [$other findITerm A] connect $net
    }
    taken {
        # A fix takes an inverter to drive the other one, but leaves its input open
        set inst [$block findInst spare_g003_inv_0]
        set other [$block findInst spare_g003_inv_1]
        set net [odb::dbNet_create $block damaged_fix_output]
        [$other findITerm A] disconnect
        [$inst findITerm Y] connect $net
        [$other findITerm A] connect $net
        [$inst findITerm A] disconnect
    }
    touch {
        # One spare loses its dont-touch mark, so a repair could remove it
    }
    default {
        error "unknown damage $::env(DAMAGE_CASE)"
    }
}
spare_flags 1
if {$::env(DAMAGE_CASE) eq "touch"} {
    [$block findInst spare_g004_xor2_0] setDoNotTouch 0
}
write_db $::env(DAMAGE_OUT)
