# The base variant is the installed kit as the platform ships it: the released RTL and bench, and
# equivalence with its own synthesized netlist
design = "design.json"

[files]
synth = "build/base/synth/llme_slice.v"
