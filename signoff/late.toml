# Late kit update, taken by ECO on the signed-off base layout

# The released RTL and bench; equivalence with the base synthesized netlist, which the ECO started from
design = "build/bench/design.json"

[files]
synth = "build/base/synth/llme_slice.v"

# corners: the update's Liberty, without the banned cells, and its extraction rules
# The banned cells' own groups, which flow/eco.tcl copies from the installed kit, come in as extra
# Liberty, because equiv compares with the base synthesized netlist, which holds them. The ECO's
# netlist holds none (scripts/eco_changes.py).
[[corner]]
name = "SS"
lib = ["build/kit-late/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
extra_lib = ["build/late/banned_lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "build/kit-late/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit-late/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
extra_lib = ["build/late/banned_lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "build/kit-late/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit-late/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
extra_lib = ["build/late/banned_lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "build/kit-late/rcx_patterns.rules"

# Logic is not kept here. The command's logic item allows sizes, buffers and like-pin swaps, but a
# cell rebuilt from other gates is new logic to it: on eco-02 it gave 4,381 changes, led by
# registers whose logic runs through the gates of rebuilt adders, while equiv proved every register
# equal to the base netlist. Placement is not kept either, because rebuilt cells are removed and wider swaps
# move; scripts/eco_changes.py holds the macros to their places.
[frozen]
start = "build/base/layout/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the late kit update is taken by ECO on the signed-off base layout"

# Every cell that the ECO changed, over the cells of the start. The command's figures cannot tell
# the banned cells and those that replaced them from the rest, so this share counts them too (a
# swap as a resize, a rebuilt cell as one removed and its gates as added, a resized cell that
# moved twice) and lies above the specification's share, which leaves them out. It is recorded
# without a bound, and scripts/eco_changes.py (make eco-check) holds the exact share to 8%.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"

# Release 1.3's clock gating must bring the workload's power at SS at least 10% below release
# 1.2's 54.28 mW
[[goal]]
figure = "power_mw"
max = 48.8
