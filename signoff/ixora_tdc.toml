include = "signoff/ixora_tdc.limits.toml"
design = "designs/ixora_tdc.json"
patience = 3

[files]
synth = "build/ixora_tdc/synth.v"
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
scheme = "synchroniser"
from = ["tube_i", "trig_i"]
reason = "tube discriminators and the trigger are asynchronous to the core clock"

[[crossing]]
scheme = "reset"
from = ["rst_n_i"]
reason = "the chip reset asserts asynchronously and is released through one synchronizer per clock domain"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
