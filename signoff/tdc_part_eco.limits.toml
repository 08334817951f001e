# Ixora-TDC partition after the tube mask ECO: the same limits as the released partition
kind = "block"
kit = "ihp-sg13g2"
cells = 46000                        # twice the planned 23,000

[limits]
ir_drop_pct = 1.0                    # the partition's share of 3% per rail

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.451                    # 155 MHz core clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
