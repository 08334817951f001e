read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}] $::env(PICTURE_PNG)
