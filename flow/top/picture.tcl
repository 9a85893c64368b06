# Picture of the top from its DEF, with the SRAM and tile abstracts

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Blocks and clock spines
# The supply grid and the signal wires would hide the blocks, so only clock nets are drawn, and
# no layer above the spines.
set options {}
foreach type {Signal Power Ground Reset} {
    lappend options -display_option [list Nets/$type false]
}
foreach name {M7 V7 M8 V8 M9 V9 Pad} {
    lappend options -display_option [list Layers/$name false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_OUT)
