include = "signoff/tdc_part.limits.toml"
design = "designs/tdc_part.json"

[files]
synth = "build/tdc_part/synth.v"
def = "build/tdc_part/final.def"
gds = "build/tdc_part/final.gds"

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
