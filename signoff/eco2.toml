# Release 1.5: the quantity guard, taken as a metal-only fix on the late variant's routed layout

# The patched RTL and bench (make eco2-src), and equivalence with the patched RTL synthesized
# again on the late kit
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/llme_slice.v"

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

# The late layout's base layers count as taped out, so only spare cells gain connections and
# only M1 to M5 with vias V1 to V4 may change:
# - base_layers and placement: no cell is added, removed, moved, resized or swapped, filler too
# - clock_tree: the spare flops stay unused and no flop is added
# - ports, pins, pin_order and outline: the block's abstract is the late variant's
# - layers M6 to M9 and V5 to V8: their masks are not remade
# Logic and netlist change by design. Equivalence with the patched RTL stands for them.
[frozen]
start = "build/late/layout/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.5 is a metal-only fix on the late layout, whose base layers and upper masks are kept"

# Release 1.3's clock gating must bring the workload's power at SS at least 10% below release
# 1.2's 54.28 mW, as on the late variant
[[goal]]
figure = "power_mw"
max = 48.8
