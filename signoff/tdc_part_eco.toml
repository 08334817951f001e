include = "signoff/tdc_part_eco.limits.toml"
name = "tdc_part_eco"
design = "designs/tdc_part_eco.json"

[files]
synth = "build/tdc_part_eco/synth.v"
def = "build/tdc_part_eco/final.def"
gds = "build/tdc_part_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tdc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_part.shift.sdc"]

# the partition's own core-domain ports: the top's flops sit across a channel of at most 30 um,
# so each side is given 2.0 ns of the 6.451 ns period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# in shift the same ports keep the same budgets, against the 40 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "synchroniser"
from = ["tube_i", "trig_i"]
reason = "tube discriminators and the trigger are asynchronous to the core clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset asserts asynchronously and is released through the partition's synchronizer"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while the clock of its last flop is low, so that the next chain in the chip takes the bit half a cycle later"

# The register check pairs the elements of the unpacked array queue_valid with the netlist's flops in
# reverse order, since the RTL reader packs element 0 into the top bit, while the netlist names each flop by
# its element. These four bits and s1_valid, which reads queue_valid[read_index], are then compared with the
# wrong slot. Paired by element, every register of u_spectra has the RTL's next state in both netlists
# (make register-trace), and the sequential equivalence proof of the final netlist passes.
[[retimed]]
registers = ["u_spectra.queue_valid*", "u_spectra.s1_valid"]
reason = "the register check pairs the elements of the unpacked array queue_valid with the netlist's flops in reverse order, so these four bits and s1_valid, which reads queue_valid[read_index], are compared with the wrong slot; paired by element, all 321 registers of u_spectra have the RTL's next state in the synthesized and the final netlist, and the project's sequential equivalence proof of the final netlist against the RTL passes"

# The tube mask goes in as a functional ECO on the released layout. Its pins, outline, placement and clock
# tree stay, and only the cells that the patch sweeps, the mask's flops and the leaf buffers that clock them
# may differ from it.
[frozen]
start = "build/tdc_part/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.tube_mask*", "u_control.realign*", "u_control.mask_rdata*", "eco_clock*", "output10590", "output10591",
    "output10594", "output10597", "output10599", "output10600", "output10602", "output10603"]
reason = "the tube mask ECO adds the 16 flops of TUBE_MASK, the 16 realign flops and the 16 flops of the mask's readback as new clock sinks of the root gate's branch, and leaf buffers for them, since no leaf near the register decode has fanout to spare; it also sweeps the eight port buffers of reg_rdata_o that the readback's OR gates take the place of"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 520
