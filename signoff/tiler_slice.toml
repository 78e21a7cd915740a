# Slice partition: the implementation's part of the configuration
include = "signoff/tiler_slice.limits.toml"
design = "designs/tiler_slice.json"

[files]
synth = "build/flow/tiler_slice/results/asap7/tiler_slice/base/1_2_yosys.v"
odb = "build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.odb"
gds = "build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiler_slice.sdc"]
vars = { GRADE_BUDGETS = "constraints/budgets_base.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/tiler_slice.sdc"]
vars = { GRADE_BUDGETS = "constraints/budgets_base.tcl" }

# Port budgets between neighbouring blocks: each side gets 480 ps of the core
# cycle, so the other side's part is 1066.67 - 32 - 480 = 554.67 ps; the ring
# and scan shift leave 4.0 ns to each side of 10 ns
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
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# the top's buffer macro, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Clock domain crossings. The slice's only crossing is the status mirror,
# which copies the core-side counters into the ring domain by a four-phase
# handshake, and slice_id, which the top ties.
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

# Faults for the project's own checks, planted in the copied build by the
# scripts of their cases (tests/cases.mk)
[[fault]]
name = "slvt_share"
build = "CASE_DB=build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/targets/slvt_share.tcl"
command = "make targets-slice"
says = "limit 28 %: FAIL"
needs = ["build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.odb", "build/flow/tiler_slice/results/asap7/tiler_slice/base/1_synth.odb"]

[[fault]]
name = "flipped_entry_bank"
build = "CASE_DB=build/flow/tiler_slice/results/asap7/tiler_slice/base/3_place.odb openroad -no_init -no_splash -exit tests/cases/flow_check/flip_macro.tcl"
command = "make flow-check-slice"
says = "FAIL macro u_entries.g_bank[0].u_sram.u_macro is MX, planned R180"
needs = ["build/flow/tiler_slice/results/asap7/tiler_slice/base/3_place.odb"]

[[fault]]
name = "open_scan_link"
build = "CASE_DB=build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/scan_shift/open_link.tcl"
command = "make scan-shift-slice"
says = "chain  5  FAIL: scan_out[5] is X"
needs = ["build/flow/tiler_slice/results/asap7/tiler_slice/base/6_final.odb"]
