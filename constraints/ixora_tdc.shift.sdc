# clk_core
# Every chain shifts on clk_core_i. The test multiplexers put it on the link and SPI roots too, so it is the only
# clock that reaches a register in this mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core_i]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_core_link
# The link clock pad carries the shift clock too, as a clock of its own that no register outside samples.
create_generated_clock -name clk_core_link -source [get_ports clk_core_i] -divide_by 1 [get_ports link_clk_o]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core_link]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# Both are high while the chains shift: the clock gates are open, the resets bypass their synchronizers and the
# link and SPI roots carry clk_core.
set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 1 [get_ports scan_en_i]

# board
# Every input is driven as by a buffer of drive 4, and every output pad drives 10 pF of the mezzanine, the load
# that the link has.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# tester
# The tester drives every synchronous input between 10 and 15 ns after the rising edge of clk_core_i and strobes
# every output 5 ns before the next one.
set tester_inputs [get_ports {scan_in_i[*] spi_mosi_i spi_cs_n_i clk_link_i spi_sck_i}]
set tester_outputs [get_ports {scan_out_o[*] spi_miso_o link_data_o[*] link_frame_o}]
set_input_delay -clock clk_core -max 15.0 $tester_inputs
set_input_delay -clock clk_core -min 10.0 $tester_inputs
set_output_delay -clock clk_core -max 5.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# tubes and trigger
# These are asynchronous and go only to the partitions' samplers. The bounds are those of operation, the input
# delay only gives them their start, and the hold check has no meaning for these inputs.
set_input_delay -clock clk_core 0.0 [get_ports {tube_i[*] trig_i}]
set_max_delay -ignore_clock_latency 3.0 -from [get_ports {tube_i[*]}]
set_max_delay -ignore_clock_latency 6.451 -from [get_ports trig_i]
set_false_path -hold -from [get_ports {tube_i[*] trig_i}]

# reset
# In this mode rst_n_i passes the synchronizers and reaches every reset pin of the chip. The tester holds it
# still while the chains shift, and the bound keeps the whole tree within half a shift cycle.
set_input_delay -clock clk_core 0.0 [get_ports rst_n_i]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n_i]
set_false_path -hold -from [get_ports rst_n_i]
