# Picture of the top from its DEF, with the SRAM and tile abstracts

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
