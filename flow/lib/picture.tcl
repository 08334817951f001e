read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(PICTURE_MACROS) { read_lef $::env(SRAM)/lef/$macro.lef }
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
