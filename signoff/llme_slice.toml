# Sign-off of llme_slice; the base variant is the installed kit, late the kit update taken by ECO
include = ["signoff/llme_slice.limits.toml"]
name = "llme_slice-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/llme_slice.v"
def = "build/$variant/layout/final.def"
gds = "build/$variant/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/llme_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llme_slice.shift.sdc"]

# macros, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan chains are stitched at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
