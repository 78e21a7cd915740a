# Top level: the implementation's part of the configuration
include = "signoff/jimma_tiler.limits.toml"
design = "design.json"
patience = 4

[vars]
slice_views = "6_final"

[files]
synth = "build/flow/jimma_tiler/results/asap7/jimma_tiler/base/1_2_yosys.v"
odb = "build/flow/jimma_tiler/results/asap7/jimma_tiler/base/6_final.odb"
gds = "build/flow/jimma_tiler/results/asap7/jimma_tiler/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jimma_tiler.sdc"]
vars = { GRADE_BUDGETS = "constraints/budgets_base.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/jimma_tiler.sdc"]
vars = { GRADE_BUDGETS = "constraints/budgets_base.tcl" }

# Drivers and loads at the ports: a mid-size buffer of the neighbouring block
# drives each input, and each output sees a few fF of pin and wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in functional mode take the budget of their edge, as the SDC
# gives it: 480 ps on the west edge, where both scan_in and scan_out lie, and
# 4.0 ns for chain 16 on ring_clk
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.48]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The slice's views come from its final database. CI has only the placed
# slice and reads those views (-D slice_views=3_place).
[[macro]]
name = "tiler_slice"
lef = "build/flow/tiler_slice/results/asap7/tiler_slice/base/views/$slice_views/tiler_slice.lef"
gds = "build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.gds"
lib = { slow = "build/flow/tiler_slice/results/asap7/tiler_slice/base/views/$slice_views/tiler_slice_WC.lib", fast = "build/flow/tiler_slice/results/asap7/tiler_slice/base/views/$slice_views/tiler_slice_BC.lib", typical = "build/flow/tiler_slice/results/asap7/tiler_slice/base/views/$slice_views/tiler_slice_TC.lib" }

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

# Fault for flat timing, planted in the copied build by the script of its
# case (tests/cases.mk). A flat session takes minutes, so it runs in release
# runs only.
[[fault]]
name = "slow_slice_clock"
build = "tests/cases/flat_timing/slow_slice_clock.sh build/flow/jimma_tiler/results/asap7/jimma_tiler/base/6_final.v"
command = "make flat-timing-wc-func"
says = "window 30.0 ps: FAIL"
release = true
needs = ["build/flow/jimma_tiler/results/asap7/jimma_tiler/base/6_final.v", "build/flow/jimma_tiler/results/asap7/jimma_tiler/base/6_final.spef", "build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.v", "build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.spef"]
