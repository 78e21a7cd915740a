# Jimma-Tiler top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# core clock, 937.5 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

# ring clock in both modes, and every clock in scan shift
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# primitive input, setup unit adjoins
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# tile lists, raster pipes are distant
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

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

# outline: four slices at 52% utilisation in the 5:1 strip
[[goal]]
figure = "die_area_um2"
max = 56000
