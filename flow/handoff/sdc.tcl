# constraints of one mode as the final layout reads them, for the level above
source flow/lib/common.tcl
source flow/$level/setup.tcl

# The scan controls are held as sign-off holds them, and the port budgets that count from the mean clock
# arrival are written against the reference pin that the built tree gives them.
set mode $::env(SDC_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
load_stage final slow constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/final_slow.spef
write_sdc $results/final_$mode.sdc
