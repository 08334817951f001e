# clk_core
create_clock -name clk_core -period 6.451 [get_ports clk_core_i]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]

# clk_link
create_clock -name clk_link -period 10.0 [get_ports clk_link_i]
set_clock_uncertainty -setup 0.3 [get_clocks clk_link]

# link_fwd
# The forwarded copy of clk_link on the output pad, against which the receiver samples data and frame.
create_generated_clock -name link_fwd -source [get_ports clk_link_i] -divide_by 1 [get_ports link_clk_o]
set_clock_uncertainty -setup 0.3 [get_clocks link_fwd]

# spi_sck
create_clock -name spi_sck -period 50.0 [get_ports spi_sck_i]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sck]

set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# Both are low in operation. This keeps the test multiplexers on the pad clocks and the resets behind their
# synchronizers. The flow leaves the scan enable free, so that the chains' short paths get hold repair and the
# enable gets its buffer tree; sign-off holds it low.
set_case_analysis 0 [get_ports test_mode_i]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en_i]
}

# board
# Every input is driven as by a buffer of drive 4, and every output pad drives 10 pF of the mezzanine, the load
# that the link has.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# link
# Data and frame leave on the falling edge of clk_link and must change within 1.5 ns of the falling edge of
# link_clk_o. Both checks are therefore made on that one edge (setup moved back by a cycle, hold forward).
set link_outputs [get_ports {link_data_o[*] link_frame_o}]
set_output_delay -clock link_fwd -clock_fall -max -1.5 $link_outputs
set_output_delay -clock link_fwd -clock_fall -min 1.5 $link_outputs
set_multicycle_path -setup 0 -to $link_outputs
set_multicycle_path -hold -1 -to $link_outputs

# spi, mode 0
set spi_setup 10.0
set spi_hold 5.0
set spi_inputs [get_ports {spi_mosi_i spi_cs_n_i}]
set_input_delay -clock spi_sck -max [expr {50.0 - $spi_setup}] $spi_inputs
set_input_delay -clock spi_sck -min $spi_hold $spi_inputs
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso_o]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso_o]

# Select also resets the falling-edge flops that launch MISO. Their first falling edge after select falls comes
# half a period after the first rising edge, so their recovery is checked a cycle later than by default.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n_i] -fall_to [get_clocks spi_sck]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n_i] -fall_to [get_clocks spi_sck]

# crossings between clk_core and clk_link
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer (Gray pointers,
# heartbeat, stop handshake), so it is bounded to one core period, which keeps the bits of a Gray pointer within
# one count of each other. Its hold check has no meaning.
set_max_delay -ignore_clock_latency 6.451 -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 6.451 -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# crossings between clk_core and spi_sck
# The command is held still by a toggle handshake whose toggle crosses through a two-flop synchronizer. The
# reply changes a few core cycles after select rises and again when the access completes, possibly while the
# next transfer shifts. Its bit 31 reads 0 until the reply carries the last transfer's toggle, and its other bits
# are written a cycle before bit 31 rises, so a master only takes bits that are still. These paths are bounded to
# one core period, and their hold check has no meaning.
set_max_delay -ignore_clock_latency 6.451 -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 6.451 -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# Select is also synchronized into clk_core, and reply bit 31 reaches MISO through a multiplexer until the first
# falling edge of SCK. Their bounds count from the port delays above, so each adds that delay to one core period.
set_max_delay -ignore_clock_latency [expr {50.0 - $spi_setup + 6.451}] -from [get_ports spi_cs_n_i] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency [expr {5.0 + 6.451}] -from [get_clocks clk_core] -to [get_ports spi_miso_o]

# tubes and trigger
# These are asynchronous and go only to the partitions' samplers, which sample them on both clock edges. The
# bound keeps every tube within 3.0 ns of its samplers, under one half-cycle timestamp, from the pad above them.
# The trigger crosses the die to all four partitions. Its delay adds to every drift time in a partition, which
# the tube's t0 takes out, so one core period bounds it. The input delay only gives the bounds their start, and
# the hold check has no meaning for these inputs.
set_input_delay -clock clk_core 0.0 [get_ports {tube_i[*] trig_i}]
set_max_delay -ignore_clock_latency 3.0 -from [get_ports {tube_i[*]}]
set_max_delay -ignore_clock_latency 6.451 -from [get_ports trig_i]
set_false_path -hold -from [get_ports {tube_i[*] trig_i}]

# reset
# rst_n_i asserts asynchronously. It enters every reset of the chip at once, beside the synchronizers that time
# the release, and the bound keeps the assertion within one core period of each reset pin.
set_input_delay -clock clk_core 0.0 [get_ports rst_n_i]
set_max_delay -ignore_clock_latency 6.451 -from [get_ports rst_n_i]
set_false_path -hold -from [get_ports rst_n_i]

# scan chains
# The chains are only shifted in the shift mode, where they are timed. In operation scan_en_i is held low, so no
# register takes its data from a chain, and nothing samples the chain outputs. The paths along the chains into
# the partitions and out to the scan pads are false here.
set_input_delay -clock clk_core 0.0 [get_ports {scan_in_i[*]}]
set_output_delay -clock clk_core 0.0 [get_ports {scan_out_o[*]}]
set_false_path -to [get_ports {scan_out_o[*]}]
# Through, not to, the partitions' scan inputs: at this level they are the pins of a macro, and in the flat
# timing of the whole chip they are hierarchy pins inside which the chains run on.
set_false_path -through [get_pins {u_part*/scan_in_i[*]}]
