# Release 1.1: the price guard, taken by functional ECO on the late variant's signed-off layout

# The patched RTL and bench (make eco1-src), and equivalence with the patched RTL synthesized
# again on the late kit
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/llme_slice.v"

# corners: the late update's Liberty and extraction rules. Neither the late layout nor the
# resynthesized netlist holds a banned cell, so no Liberty of the installed kit is read.
[[corner]]
name = "SS"
lib = ["build/kit-late/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "build/kit-late/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit-late/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "build/kit-late/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit-late/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "build/kit-late/rcx_patterns.rules"
