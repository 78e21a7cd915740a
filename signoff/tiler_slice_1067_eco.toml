# Slice partition at 1066.7 MHz, second revision: the functional ECO as a
# metal-only change on the grade's spare cells
include = "signoff/tiler_slice_1067.limits.toml"
design = "designs/tiler_slice_1067_eco.json"

# the grade's results, as the Makefile names them
[vars]
base = "build/flow_1067/tiler_slice/results/asap7/tiler_slice/base"

[files]
synth = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/1_2_yosys.v"
odb = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/6_final.odb"
gds = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/6_final.gds"

# Every cell, fill included, stays as it is in the grade: the change uses
# spare cells that the grade already holds, and the flops among them are on
# the grade's clock leaves and scan chains. Every signal net is routed again
# over its guides, which changes wires on M2 to M6 and the vias down to the
# cells' M1 pins, so no layer keeps all its shapes and none is listed.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/tiler_slice.sdc"]
vars = { GRADE_BUDGETS = "build/eco/src/constraints/budgets_1067.tcl" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/tiler_slice.sdc"]
vars = { GRADE_BUDGETS = "build/eco/src/constraints/budgets_1067.tcl" }

# Port budgets between neighbouring blocks, as in the grade: each side gets
# 417 ps of the core cycle, so the other side's part is 937.5 - 32 - 417 =
# 488.5 ps; the ring and scan shift leave 4.0 ns to each side of 10 ns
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
input_ns = [0.0, 0.4885]
output_ns = [0.0, 0.4885]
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
reason = "scan chains are stitched after placement, through the spare flops as well"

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
