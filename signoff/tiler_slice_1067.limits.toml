# Jimma-Tiler slice partition, 1066.7 MHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

# every set_max_delay (crossings, resets) below one core period
[timing]
max_delay_ns = 0.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power at 1066.7 MHz, the base grade's estimates scaled with the clock
[power]
macro_mw = { fakeram7_256x32 = 1.71, fakeregfile_128x64 = 2.84 }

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

# outline goal as the base grade
[[goal]]
figure = "die_area_um2"
max = 9300
