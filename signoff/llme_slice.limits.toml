# Last-look matcher slice: the specification's limits

kind = "block"
kit = "asap7"

# planned 48,000 standard cells, with room for synthesis settings
cells = 96000

# SS 0.63 V 100 C for setup, FF for hold
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged at the slow corner with every SRAM at 2 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# taker port, from the sequencer across the die
[[timing.port]]
name = "taker_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# LP ports
[[timing.port]]
name = "quote_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lpr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# execution reports
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# venue time
[[timing.port]]
name = "vt_*"
modes = ["func"]
input_ns = [0.0, 0.389]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained rate: one event every two cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 500

# outline frozen at RTL freeze: a 3:2 die of 228.69 by 153.90 um at 52% starting utilization;
# an outline derived again from a synthesis of the same RTL may only be smaller
[[goal]]
figure = "die_area_um2"
max = 35196
