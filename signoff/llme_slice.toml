# Sign-off of llme_slice; the base variant is the installed kit, late the kit update taken by ECO
include = ["signoff/llme_slice.limits.toml", "signoff/$variant.toml"]
name = "llme_slice-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/base/synth/llme_slice.v"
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

# port environment, as the plan states it
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# scan shift at 100 MHz, 40% of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode, held by case analysis but still constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
