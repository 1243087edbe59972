# The base variant is the installed kit as the platform ships it: the released RTL and bench, and
# equivalence with its own synthesized netlist
design = "build/bench/design.json"

[files]
synth = "build/base/synth/llme_slice.v"

# Release 1.3's clock gating must bring the workload's power at SS at least 10% below release
# 1.2's 53.77 mW
[[goal]]
figure = "power_mw"
max = 48.3
