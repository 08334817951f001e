include = "signoff/ixora_tdc.limits.toml"
design = "designs/ixora_tdc.json"
patience = 3

[files]
synth = "build/ixora_tdc/synth.v"
odb = "build/ixora_tdc/final_open.odb"
def = "build/ixora_tdc/final.def"
gds = "build/ixora_tdc/final.gds"

# the pad cells' own views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# every other pad drives a board trace of the link's load and is driven like a strong buffer
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# scan shift: the tester drives every synchronous input 10 to 15 ns after the rising edge of clk_core_i and
# strobes every output 5 ns before the next one
[[timing.port]]
name = "scan_in_i*"
modes = ["shift"]
input_ns = [10.0, 15.0]

# in operation scan_en_i is held low, so no register takes what the scan inputs carry: the constraints give
# them no budget beyond the pin edge (0 ns) and make every path from them false
[[timing.port]]
name = "scan_in_i*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "spi_*_i"
modes = ["shift"]
input_ns = [10.0, 15.0]

[[timing.port]]
name = "clk_link_i"
modes = ["shift"]
input_ns = [10.0, 15.0]

[[timing.port]]
name = "scan_out_o*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "spi_miso_o"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "link_*_o*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["u_pad_link_clk_o/pad", "u_pad_link_frame_o/pad", "u_pad_link_data_o_0/pad", "u_pad_link_data_o_1/pad",
    "u_pad_link_data_o_2/pad", "u_pad_link_data_o_3/pad", "u_pad_spi_miso_o/pad", "u_pad_scan_out_o_0/pad",
    "u_pad_scan_out_o_1/pad", "u_pad_scan_out_o_2/pad", "u_pad_scan_out_o_3/pad"]
reason = "each output pad drives the board's 10 pF, above its Liberty limits of 2.1 pF (16 mA) or 2.6 pF (30 mA) and 1.2 ns, and within the 10 to 30 pF of its tables"

# forwarded link clock polarity, drain of saturated partitions and merge turns, which the simulator checks at the pins
[[extra_bench]]
top = "ixora_tdc_extra_tb"
files = ["tb/ixora_pins.sv", "tb/model/ixora_model_pkg.sv", "tests/chip/ixora_tdc_extra_tb.sv"]
plusargs = ["+test=link_clock +seed=1", "+test=drain_rate +seed=1", "+test=merge_turns +seed=1", "+test=reset_trigger +seed=1"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added by the layout flow where a chain changes clock root and at its end; each is open while the clock of the flop ahead of it is low, and its reset is tied high"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tdc_part"
lef = "build/tdc_part/views/tdc_part.lef"
gds = "build/tdc_part/final.gds"
lib = { slow = "build/tdc_part/views/tdc_part_slow.lib", typical = "build/tdc_part/views/tdc_part_typ.lib", fast = "build/tdc_part/views/tdc_part_fast.lib" }
report = "build/signoff/tdc_part/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ixora_tdc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ixora_tdc.shift.sdc"]

[[crossing]]
scheme = "other"
from = ["tube_i", "trig_i"]
reason = "tubes and trigger pass through their pads to the partitions, whose own samplers synchronize them; that crossing is signed off at the partition level"

[[crossing]]
scheme = "other"
from = ["rst_n_i"]
reason = "the chip reset asserts every domain's reset and holds the clock gates open at once, and is released through one synchronizer per domain; release is timed by recovery and removal at every flop"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.hold_q"]
reason = "the SPI holding register is written on the 32nd SCK edge and read by the core only after the transfer toggle has passed its two-flop synchronizer, and no SCK edge comes before the next transfer's 32nd"

[[crossing]]
scheme = "other"
from = ["u_regfile.reply_tag_q"]
reason = "the reply's tag reaches MISO only through the AND that shows bit 31 before the first falling SCK edge; it changes a core cycle after the reply has taken a transfer, when the reply's bit 31 is already 0, so its change never moves MISO, and after a transfer too long the SPI slave's overlong flag passes bit 31 whatever the tag"

[[crossing]]
scheme = "other"
from = ["u_regfile.reply_q"]
reason = "the reply changes a few core cycles after select rises and when the access completes, which can fall in the next transfer; MISO's bit 31 reads 0 until the reply carries the SPI slave's toggle of the last transfer and the other bits are written a core cycle before bit 31 rises, so a master that sees bit 31 high reads bits that stay still until select rises"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.pin_release_q", "u_clock_reset.u_core_sync.q", "u_spi_slave.overlong_q"]
reason = "the SPI slave's reset window is released from the core domain while SCK is stopped during a chip reset, and the overlong flag is read by the core only after select has risen and passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n_i"]
to = ["u_regfile.u_select_sync.stage1"]
reason = "SPI select is asynchronous to the core clock and enters it through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_island.heartbeat_q", "u_link_monitor.link_wake_q", "u_link_monitor.request_q", "u_link_tx.ack_q", "u_readout_fifo.commit_gray_q", "u_readout_fifo.write_gray_q", "u_spi_slave.toggle_q"]
reason = "Gray pointers of the readout buffer, the link heartbeat, the link wake, the stop handshake and the SPI transfer toggle each cross between clk_core, clk_link and spi_sck through a two-flop synchronizer"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
