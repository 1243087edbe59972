# Late kit update, taken by ECO on the signed-off base layout

# corners: the update's Liberty, without the banned cells, and its extraction rules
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

# The ECO only sizes and buffers, so the logic stays as it was, and the pins and outline must
# not move. Macro places are held by scripts/eco_changes.py, because the placement item would
# also fail on every resized cell that the legalizer moved.
[frozen]
start = "build/base/layout/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the late kit update is taken by ECO on the signed-off base layout"

# At most 8% of the standard cells changed. A resized cell that also moved counts twice here,
# so this share can only lie above the exact one of scripts/eco_changes.py.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 8
