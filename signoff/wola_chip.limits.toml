kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 208.32
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tdm_bclk"
modes = ["func"]
period_ns = 651.04
uncertainty_ns = [0.05, 0.26]

# scan shift through the core clock pad
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# board: 10 pF on every pad
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

# spi, each budget against its half cycle
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]

# tdm
[[timing.port]]
name = ["tdm_fsync", "tdm_din"]
modes = ["func"]
input_ns = [0.0, 260.0]

[[timing.port]]
name = "tdm_dout"
modes = ["func"]
output_ns = [0.0, 300.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# one hop of the workload, from the busy pad, with two complex multipliers
[[goal]]
figure = "bench_hop_cycles"
max = 2600

# outline at 53% utilization (52 to 54%) of the standard cells and macros
# measured at the RTL freeze, with the pad ring, on a square die
[[goal]]
figure = "die_area_um2"
min = 6220000
max = 6390000
