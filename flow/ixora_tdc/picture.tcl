read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 2000 $::env(PICTURE_PNG)
