# sdu_chip: limits from the specification (requirements, 2026-12-23)

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 34,000 cells; the ceiling is twice that.
cells = 68000

[limits]
# Static drop of at most 2% per rail at 1.25 times the peak workload power.
# signoff judges the drop at 1.0 times that power, and a static drop scales with current: 2.0 / 1.25 = 1.6.
ir_drop_pct = 1.6

[routing]
# Signals use Metal1 to Metal5; the grid uses Metal5, TopMetal1 and TopMetal2.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# The final GDS carries seal ring and fill.
density = true

# Clocks by mode: func and bist run the core at 120 MHz; shift runs it at 25 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Forwarded sort clock, the core clock divided by two.
[[timing.clock]]
name = ["sort_clk"]
modes = ["func", "bist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# Detector bus clock, 50 MHz, asynchronous to the core clock.
[[timing.clock]]
name = ["det_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# SPI clock, 12.5 MHz, asynchronous to the core clock.
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Detector bus: source-synchronous DDR, 4.5 ns max and 0.5 ns min against each edge of det_clk.
[[timing.port]]
name = ["det_*"]
modes = ["func", "bist"]
input_ns = [0.5, 4.5]
both_edges = true

# Sort-decision bus: SDR against the forwarded sort_clk, 7.5 ns output delay.
[[timing.port]]
name = ["sort_*"]
modes = ["func", "bist"]
output_ns = [0.0, 7.5]

# The sort-decision bus drives 10 pF in every mode.
[[timing.port]]
name = ["sort_*"]
load_ff = 10000

# SPI mode 0: 35 ns input and output delay.
[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 35.0]
output_ns = [0.0, 35.0]

# Throughput: one event every 448 core cycles in the sustained workload.
[[goal]]
figure = "bench_event_cycles"
max = 448

# Latency: the sort decision reaches the east pads at most 750 core cycles after the last detector beat.
[[goal]]
figure = "bench_sort_latency_cycles"
max = 750

# Outline fixed at RTL freeze: a 1,965.6 um square core at 53% starting utilization inside the pad ring, die 2,692 x 2,692 um.
[[goal]]
figure = "die_area_um2"
max = 7246864
