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

[[mode]]
name = "shift"
sdc = ["constraints/tiler_slice.sdc"]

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
