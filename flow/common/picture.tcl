# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
