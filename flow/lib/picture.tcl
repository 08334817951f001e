read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(PICTURE_MACROS) { read_lef $::env(SRAM)/lef/$macro.lef }
read_def $::env(PICTURE_DEF)
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE_PNG)
