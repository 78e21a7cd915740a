# Slice partition, second revision: the functional ECO on the base's routed database
include = "signoff/tiler_slice.limits.toml"
design = "designs/tiler_slice_eco.json"

# the base revision's results, as the Makefile names them
[vars]
base = "build/flow/tiler_slice/results/asap7/tiler_slice/base"

[files]
synth = "build/eco/tiler_slice/results/asap7/tiler_slice/base/1_2_yosys.v"
odb = "build/eco/tiler_slice/results/asap7/tiler_slice/base/6_final.odb"
gds = "build/eco/tiler_slice/results/asap7/tiler_slice/base/6_final.gds"

# The ECO keeps the base's ports, pins, outline and clock tree. The flops of
# the new register (the bound's low 14 bits, since skip_bound already holds
# the top six) hang on existing leaves of the core_clk tree, so their clock
# pins are the tree's only new sinks.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_readout.final_bound_low*"]
reason = "the 14 flops of the new final_bound_low register join the nearest existing leaves of the core_clk register tree, with no new clock buffer"

[[goal]]
figure = "cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/tiler_slice.sdc"]
vars = { GRADE_BUDGETS = "build/eco/src/constraints/budgets_base.tcl" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/tiler_slice.sdc"]
vars = { GRADE_BUDGETS = "build/eco/src/constraints/budgets_base.tcl" }

# Port budgets between neighbouring blocks, as in the base revision: each
# side gets 480 ps of the core cycle, so the other side's part is
# 1066.67 - 32 - 480 = 554.67 ps; the ring and scan shift leave 4.0 ns to
# each side of 10 ns
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_*", "scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.968]
output_ns = [0.0, 5.968]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5546]
output_ns = [0.0, 0.5546]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.968]
output_ns = [0.0, 5.968]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the ECO splices the new flops into them"

# the top's buffer macro, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.sv"]

# Clock domain crossings, unchanged by the ECO: the status mirror's
# four-phase handshake into the ring domain, and slice_id, which the top ties.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_mirror.acknowledge", "u_ring.u_mirror.request"]
reason = "request and acknowledge of the mirror's four-phase handshake, each through a two-flop synchroniser in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_mirror.hold"]
to = ["u_ring.u_mirror.destination_data"]
reason = "the mirror word waits still in its hold register, and the ring side loads it only after the synchronised request arrives"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top to the slice's position, so it never changes while the clocks run"
