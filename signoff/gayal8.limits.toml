kind = "block"
kit = "ihp-sg13g2"
cells = 38000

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

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [2.0, 17.0]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
output_ns = [2.5, -2.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["tx_clk"]
modes = ["func"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 42.0]
against = "pin"

[[timing.port]]
name = ["adc_sclk", "adc_cnv", "adc_cs_n", "adc_rst_n"]
modes = ["func"]
output_ns = [0.0, -4.858]
against = "pin"

[[goal]]
figure = "bench_sweep_cycles"
max = 4480

# Outline of the eight-lane chip: 53% utilization at the start, square core of 1753.92 um, die 2439.36 um square
[[goal]]
figure = "die_area_um2"
min = 5949600
max = 5951300
