# Jimma-Tiler slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeregfile_128x64 = 2.5 }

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

# outline at 52% utilisation, from the frozen RTL's routed cell area
[[goal]]
figure = "die_area_um2"
max = 9300
