# clk
create_clock -name clk -period 6.451 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# sign-off holds both scan controls low in this mode; the flow leaves them free so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode_i]
    set_case_analysis 0 [get_ports scan_en_i]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# core-domain ports
# The top reaches these pins flop to flop across the 30 um channel: 0.45 ns clock to output at the slow corner,
# 0.9 ns of buffered wire from the top column to the pin corner and 0.4 ns of skew between the top's registers
# and this partition's mean arrival make 1.75 ns, so 2.0 ns is given to the top each way and 4.25 ns stays here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [get_ports {run_i hit_ready_i reg_req_i reg_we_i reg_addr_i[*] reg_wdata_i[*] part_id_i[*]
    test_mode_i scan_en_i scan_in_i[*]}]
set core_outputs [get_ports {idle_o hit_valid_o hit_data_o[*] reg_ack_o reg_rdata_o[*] scan_out_o[*]}]
set_input_delay {*}$outside -max 2.0 $core_inputs
set_input_delay {*}$outside -min 0.1 $core_inputs
set_output_delay {*}$outside -max 2.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan inputs
# The chains are only shifted in the shift mode, where these inputs are timed against the shift clock. In
# operation scan_en_i is low, and every scan flop takes its enable from scan_en_i through buffers alone, which
# the equivalence proof checks before it proves the netlist equal to the RTL with the enable at 0: no scan
# input reaches a register. Their setup check here is false; the hold check stays, as for every clocked port.
# The chip's own constraints make the same paths false.
set_false_path -setup -from [get_ports {scan_in_i[*]}]

# tubes and trigger
# These are asynchronous and go only to their samplers on both clock edges. The bound keeps every tube within
# 1.5 ns of its samplers, under half a half-cycle timestamp, and the hold check has no meaning for them.
set_max_delay -ignore_clock_latency 1.5 -from [get_ports {tube_i[*] trig_i}]
set_false_path -hold -from [get_ports {tube_i[*] trig_i}]

# reset
# rst_n is asserted asynchronously and reaches only its synchronizer, whose release is timed inside.
set_max_delay -ignore_clock_latency 3.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# electrical
set_max_fanout 8 [current_design]
