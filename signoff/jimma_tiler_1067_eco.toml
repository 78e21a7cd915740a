# Top level at 1066.7 MHz, second revision: the grade's top database with the
# metal-only ECO slice
include = "signoff/jimma_tiler_1067.limits.toml"
design = "designs/jimma_tiler_1067_eco.json"
patience = 4

# the grade's results, as the Makefile names them
[vars]
base = "build/flow_1067/jimma_tiler/results/asap7/jimma_tiler/base"

# The top's netlists are copies of the grade's, since the slice is a black
# box to its synthesis.
[files]
synth = "build/eco_1067/jimma_tiler/results/asap7/jimma_tiler/base/1_2_yosys.v"
odb = "build/eco_1067/jimma_tiler/results/asap7/jimma_tiler/base/6_final.odb"
gds = "build/eco_1067/jimma_tiler/results/asap7/jimma_tiler/base/6_final.gds"

# Nothing of the top changes, every layer included. The start is the grade
# top's DEF, because the ECO top's database is a copy of the grade's, which
# the check does not take as its own start.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/jimma_tiler.sdc"]
vars = { GRADE_BUDGETS = "build/eco/src/constraints/budgets_1067.tcl" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/jimma_tiler.sdc"]
vars = { GRADE_BUDGETS = "build/eco/src/constraints/budgets_1067.tcl" }

# Drivers and loads at the ports: a mid-size buffer of the neighbouring block
# drives each input, and each output sees a few fF of pin and wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in functional mode, as the SDC gives them: the core scan inputs
# take the shift budget, since scan_enable is held at 0 and no register
# captures them, scan_out keeps the west edge's 422 ps, since the chains end
# on top registers in the west region, and chain 16 on ring_clk has 4.0 ns
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.422]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

# The ECO slice's views, GDS and whole sign-off run
[[macro]]
name = "tiler_slice"
lef = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/views/6_final/tiler_slice.lef"
gds = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/6_final.gds"
lib = { slow = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/views/6_final/tiler_slice_WC.lib", fast = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/views/6_final/tiler_slice_BC.lib", typical = "build/eco_1067/tiler_slice/results/asap7/tiler_slice/base/views/6_final/tiler_slice_TC.lib" }
report = "build/signoff/tiler_slice_1067_eco/report.json"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The top bits of the primitive word are reserved.
[[allow]]
what = "unread_input"
names = ["prim_data[370]", "prim_data[371]", "prim_data[372]", "prim_data[373]", "prim_data[374]", "prim_data[375]", "prim_data[376]", "prim_data[377]", "prim_data[378]", "prim_data[379]", "prim_data[380]", "prim_data[381]", "prim_data[382]", "prim_data[383]"]
reason = "reserved bits of the primitive word, which the input register does not store"

# Clock domain crossings. Configuration writes pass from the ring to the core,
# and the event counters from the core to the ring, each by a four-phase
# handshake. Both resets are synchronised where they are used.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_crossing.acknowledge", "u_ring.u_config_crossing.request", "u_ring.u_counter_crossing.acknowledge", "u_ring.u_counter_crossing.request"]
reason = "request and acknowledge of the configuration and counter handshakes, each through a two-flop synchroniser in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_crossing.hold", "u_ring.u_counter_crossing.hold"]
to = ["u_ring.u_config_crossing.destination_data", "u_ring.u_counter_crossing.destination_data"]
reason = "each word waits still in its hold register, and the other side loads it only after the synchronised request arrives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.rst_n", "u_east_column.u_core_reset_sync.first_stage", "u_east_column.u_core_reset_sync.rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronisers of the west region and the east column"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.rst_n", "u_east_column.u_ring_reset_sync.first_stage", "u_east_column.u_ring_reset_sync.rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronisers of the west region and the east column"
