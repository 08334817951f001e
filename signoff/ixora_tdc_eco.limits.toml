# Ixora-TDC chip after the tube mask ECO: the same limits as the released chip
kind = "block"
kit = "ihp-sg13g2"
cells = 8000                         # twice the 4,000 that the complete top synthesizes to, partitions and pads aside

[limits]
ir_drop_pct = 2.0                    # the top's share of 3% per rail

[decks]
density = true

# signals keep to Metal1-Metal5 by the floorplan; no top_layer here, because the chip's ports are the pads' TopMetal2 bond pads
[routing]
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core*"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link_fwd*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck*"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                     # every chain shifts on clk_core_i at 25 MHz
uncertainty_ns = [0.05, 0.2]

# link data and frame change within 1.5 ns of the forwarded clock's falling edge, into 10 pF
[[timing.port]]
name = "link_data_o*"
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "link_frame_o"
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "link_clk_o"
modes = ["func"]
against = "pin"
load_ff = 10000

# SPI mode 0: 10 ns setup and 5 ns hold to SCK rising; MISO valid 20 ns after SCK falls
[[timing.port]]
name = "spi_mosi_i"
modes = ["func"]
input_ns = [5.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n_i"
modes = ["func"]
input_ns = [5.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso_o"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

# sustained link rate: one word every eight link cycles
[[goal]]
figure = "bench_link_mhits_per_s"
min = 12.5

# the outline that 62% utilization gives at both levels inside the kit's pad ring
# the specification's 7 mm2 is not reachable at that utilization and stays a listed miss
[[goal]]
figure = "die_area_um2"
max = 9300000
