# Sign-off of llme_slice; the base variant is the installed kit, late the kit update taken by ECO
# on the base's routed layout. Each variant's file names its design description and the
# synthesized netlist that equivalence compares with.
include = ["signoff/llme_slice.limits.toml", "signoff/$variant.toml"]
name = "llme_slice-$variant"
# The proof that sets a mutant aside as unobservable took 15 s on one run and ran past the time-out
# of patience 3 on the next (mutant 3, the reset value of u_timer.timeout_id), which made the
# verdict depend on the run. Patience 6 gives such proofs time to finish.
patience = 6

[vars]
variant = "base"

[files]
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

# every pending id timed out from an unanswered fill
[[extra_bench]]
top = "llme_timeout_ids_tb"
files = ["tests/bench/llme_timeout_ids_tb.sv"]
plusargs = ["+test=timeout_ids"]

# pending ids exhausted while the sweeps wait, an order that waits for a sweep place, fill tags
# across rst_n, the rate with a hold window per LP, and report room after events with two reports
[[extra_bench]]
top = "llme_faults_tb"
files = ["tests/bench/llme_faults_tb.sv"]
plusargs = ["+test=id_hang", "+test=id_hang_timeout", "+test=resume_wait", "+test=resume_timeout", "+test=reset_tags", "+test=insert_rate", "+test=resume_end", "+test=report_room"]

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

# reserved fields that the interface ignores
[[allow]]
what = "unread_input"
names = [
  "lpr_data[31]", "lpr_data[32]", "lpr_data[33]", "lpr_data[34]", "lpr_data[35]", "lpr_data[36]",
  "lpr_data[37]", "lpr_data[38]", "lpr_data[39]", "lpr_data[40]", "lpr_data[41]", "lpr_data[42]",
  "lpr_data[43]", "lpr_data[44]", "lpr_data[45]", "lpr_data[46]", "lpr_data[47]", "lpr_data[48]",
  "lpr_data[49]", "lpr_data[50]", "lpr_data[51]", "lpr_data[52]", "lpr_data[53]", "lpr_data[54]",
  "lpr_data[55]", "lpr_data[56]", "lpr_data[57]", "lpr_data[58]", "lpr_data[59]", "lpr_data[60]",
  "lpr_data[61]", "lpr_data[62]", "lpr_data[63]", "quote_data[59]", "quote_data[60]", "quote_data[61]",
  "quote_data[62]", "quote_data[63]", "quote_data[64]", "quote_data[65]", "quote_data[66]", "quote_data[67]",
  "quote_data[68]", "quote_data[69]", "quote_data[70]", "quote_data[71]", "quote_data[72]", "quote_data[73]",
  "quote_data[74]", "quote_data[75]", "quote_data[76]", "quote_data[77]", "quote_data[78]", "quote_data[79]",
  "quote_data[80]", "quote_data[81]", "quote_data[82]", "quote_data[83]", "quote_data[84]", "quote_data[85]",
  "quote_data[86]", "quote_data[87]", "quote_data[88]", "quote_data[89]", "quote_data[90]", "quote_data[91]",
  "quote_data[92]", "quote_data[93]", "quote_data[94]", "quote_data[95]", "quote_data[96]", "quote_data[97]",
  "quote_data[98]", "quote_data[99]", "quote_data[100]", "quote_data[101]", "quote_data[102]", "quote_data[103]",
  "quote_data[104]", "quote_data[105]", "quote_data[106]", "quote_data[107]", "quote_data[108]", "quote_data[109]",
  "quote_data[110]", "quote_data[111]", "quote_data[112]", "quote_data[113]", "quote_data[114]", "quote_data[115]",
  "quote_data[116]", "quote_data[117]", "quote_data[118]", "quote_data[119]", "quote_data[120]", "quote_data[121]",
  "quote_data[122]", "quote_data[123]", "quote_data[124]", "quote_data[125]", "quote_data[126]", "quote_data[127]",
]
reason = "reserved bits of the LP response (63:31) and the quote update (127:59), which the interface specification says are ignored"

# clock and reset crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_port_reset_sync.first_stage", "u_port_reset_sync.second_stage"]
reason = "the core reset pin, released through the two reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "the APB reset pin, released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle", "u_apb_regs.apb_settling", "u_apb_regs.acknowledge_toggle", "u_apb_regs.park_hold"]
reason = "the APB handshake toggles and the park flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_addr", "u_apb_regs.request_data", "u_apb_regs.request_data_high", "u_apb_regs.request_write"]
reason = "the access is held stable in pclk flops while the request toggle crosses, and the core uses it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "the response is held stable in clk flops while the acknowledge toggle crosses back, and the APB side takes it only after the synchronized toggle changes"
