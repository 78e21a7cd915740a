# Jimma-Tiler top level, 1066.7 MHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

# every set_max_delay (crossings, resets) below one core period
[timing]
max_delay_ns = 0.9

[routing]
top_layer = "M7"

# macro power at 1066.7 MHz, the base grade's estimate scaled with the clock
[power]
macro_mw = { fakeram_256x128 = 4.55 }

# core clock, 1066.7 MHz in functional mode (LPDDR5X-8533 command clock)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.032]

# ring clock in both modes, and every clock in scan shift
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# primitive input, setup unit adjoins: 45% of the period, as 480 ps of 1066.7 ps
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]

# tile lists, raster pipes are distant: 50% of the period, as 535 ps of 1066.7 ps
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift, tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput, from the workload run of the top testbench
[[goal]]
figure = "bench_appends_per_cycle"
min = 3.9

[[goal]]
figure = "bench_readout_per_cycle"
min = 0.95

# outline goal as the base grade
[[goal]]
figure = "die_area_um2"
max = 56000
