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

# The change adds 20 gates and moves the loads of the two error terms to them. No start cell is
# removed, resized or moved, and no flip-flop is added, so placement is kept with the clock tree.
# Logic and netlist change by design and are left out.
[frozen]
start = "build/late/layout/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is taken by functional ECO on the signed-off late layout"

# Share of the start's cells that the change added, removed, resized or moved.
# scripts/eco_changes.py (make eco1-check) holds it to 0.5% and lists every touched cell.
[[goal]]
figure = "eco1_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.5
