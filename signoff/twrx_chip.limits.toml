# Kalgoorlie-TWRX die, laid out flat as one level
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 cells
cells = 66000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 24 mV per rail at 1.25 times the power-virus power is 19.2 mV, or 1.6% of 1.2 V, at the workload's own power
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled die
[decks]
density = true

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# forwarded ADC clock, double data rate
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# register ring
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# ADC data, 5 ns after each edge at the latest
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]
both_edges = true
against = "pin"

# ring inputs 40 ns, ring outputs 50 ns
[[timing.port]]
name = ["ring_frame", "ring_sdi", "ring_sdo", "ring_irq"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 50.0]
against = "pin"

# 40 MS/s into all nine contexts, from the power-virus run
[[goal]]
figure = "bench_sample_rate_msps"
min = 40.0

# carrier loop latency without contention, from the tracking run
[[goal]]
figure = "bench_loop_latency_cycles"
max = 16

# outline fixed at RTL freeze: core 2,131.92 um from 52% starting utilization, die 2,841.92 um square
[[goal]]
figure = "die_area_um2"
max = 8076510
