# the final netlist with supply connections, for the level above and for LVS
source flow/lib/common.tcl
source flow/$level/setup.tcl

load_stage final slow
write_verilog -include_pwr_gnd $results/final_power.v
