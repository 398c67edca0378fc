# HOMER-AME, functional ECO 2 on the release 1.2 layout: the specification's limits for the flat block, the same as the release's.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 105,000.
cells = 210000

[limits]
# Static IR drop, per rail.
ir_drop_pct = 3

[routing]
# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 is the chip's.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a crossing or an asynchronous input: one core period.
max_delay_ns = 6.45

# Core clock, 155 MHz at the slow corner.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# Configuration ring clock, 25 MHz, asynchronous to the core.
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Scan shift, 25 MHz on both clocks.
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# North edge: network solver, which abuts.
[[timing.port]]
name = ["sol_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# South edge: amplifier interface.
[[timing.port]]
name = ["amp_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# West edge: configuration ring, against the ring clock.
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# West edge: scan ports, held like the ring beside them.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Clock and reset inputs.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Latency: each pole's current leaves at most 36 cycles after its Thevenin word, in every bench run.
[[goal]]
figure = "bench_max_latency_cycles"
max = 36

# Throughput: a full 48-pole step at one pole per lane per cycle, first word to last current.
# 48 / LANES + 35 cycles, at the chosen LANES = 1.
[[goal]]
figure = "bench_step_cycles"
max = 83

# Outline, fixed at RTL freeze: a 4:1 core of 4200.96 x 1050.84 um from 62% starting utilization,
# with a 2.4 um margin, gives a die of 4205.76 x 1058.40 um (4,451,376.4 um2) between the two neighbours.
[[goal]]
figure = "die_area_um2"
min = 4451376
max = 4451377
