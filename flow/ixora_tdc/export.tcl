# The final DEF as an OpenROAD database, which holds the pads', bond pads' and partition's masters, since the
# sign-off tools read no LEF of the pads beside a DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(EXPORT_LEFS) { read_lef $lef }
read_def $::env(EXPORT_DEF)
write_db $::env(EXPORT_ODB)
