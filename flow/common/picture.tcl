# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)
save_image -width 480 $::env(PICTURE_PNG)
