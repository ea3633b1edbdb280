# Uplink acquisition chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned 30,000 cells; the ceiling is twice that
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times the workload's power is 1.6% at its own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 120.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# Ports

# valid within 15 ns of SCLK falling, sampled on the rising edge 25 ns later
[[timing.port]]
name = "spi_miso"
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 10.0]
load_ff = 10000

# the master's MOSI and CS_N, valid 15 ns after SCLK falls
[[timing.port]]
name = "spi_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 15.0]

# valid 12 ns after adc_clk rises at its pad, held 2 ns
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [2.0, 12.0]

# outputs valid 12 ns after their clock at its pad: 7.5 - 12 ns of output delay
[[timing.port]]
name = "*"
modes = ["func", "bist"]
against = "pin"
output_ns = [0.0, -4.5]
load_ff = 10000

# tester timing at 40 MHz: valid 12 ns after the clock, held 2 ns
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 13.0]
load_ff = 10000

# Throughput: one window of 64 carriers on both channels every 4,096 cycles
[[goal]]
figure = "bench_window_cycles"
max = 4096

# Die: the outline that 56% core utilization gives the frozen design, with
# its 64-pad ring (core about 1,636 um square, die 2,337 um square)
[[goal]]
figure = "die_area_um2"
max = 5462000
