kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 66.664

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

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "res_clk"
modes = ["func"]
period_ns = 33.332
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 66.664
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_frame"
modes = ["func"]
input_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.0, 14.0]
load_ff = 10000

[[timing.port]]
name = "res_frame"
modes = ["func"]
output_ns = [0.0, 14.0]
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "smp_data*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_data*"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10000

[[goal]]
figure = "bench_cycles_per_update"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 96

[[goal]]
figure = "die_area_um2"
max = 5884000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000
