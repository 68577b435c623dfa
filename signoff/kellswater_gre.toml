include = "signoff/kellswater_gre.limits.toml"
design = "design.json"
# a flat block of about 140,000 cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/results/asap7/kellswater_gre/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kellswater_gre/eco/6_final.odb"
gds = "build/flow/results/asap7/kellswater_gre/eco/6_final.gds"

# the kit ships no usable simulation model of these macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# a BUFx4 drives every input; every output sees a BUFx4 input and 20 um of M4
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# in shift the tester drives and strobes every pin, and it and the scan routing of the chip
# take a fifth of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports are static in functional operation and get an ordinary budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-flop reset synchronizer of its domain, which has no clear, so that both the assertion and the release reach the logic on a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["param_sync.param_request$*", "param_sync.status_acknowledge$*"]
reason = "request and acknowledge levels of the two four-phase handshakes, from pclk into the two-flop synchronizers of clk"

[[crossing]]
scheme = "synchroniser"
from = ["param_sync.param_acknowledge$*", "param_sync.want$*", "param_sync.status_request$*"]
reason = "acknowledge, set request and status request levels, from clk into the two-flop synchronizers of pclk"

[[crossing]]
scheme = "synchroniser"
from = ["param_sync.pclk_running$*"]
reason = "the pclk side's out-of-reset level, from pclk into a two-flop synchronizer of clk, on which the clk side drops its parameter set"

[[crossing]]
scheme = "qualified"
from = ["param_sync.held_lambda*", "param_sync.held_sigma2*", "param_sync.held_power*"]
reason = "the committed set is held in pclk while the request is up and is loaded in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["param_sync.held_status*"]
reason = "the status snapshot is held in clk while the status request is up and is read in pclk only on the synchronized request"

[power]
workload = "test=workload"

# the design's bench again, with checks bound inside gre_gram_build. The design's own bench may not
# reach inside the design, so the checks run here, in the coverage and mutant checks
[[extra_bench]]
top = "kellswater_gre_tb"
files = ["tb/kellswater_gre_tb.sv", "tb/gram_build_checks.sv"]
plusargs = [
  "+test=workload",
  "+test=reset_clk",
  "+test=reset_apb",
  "+test=reset_order",
  "+test=reload",
  "+test=stream_errors",
  "+test=degenerate",
  "+test=order",
  "+test=backpressure",
  "+test=apb"
]

# faults found at the ports: a high noise at large POWER, COMMIT after a write, reads at a presetn edge,
# STATUS at a build end and the parameter set at a reset of both domains
[[extra_bench]]
top = "interface_checks_tb"
files = ["tb/interface_checks_tb.sv"]
plusargs = [
  "+test=high_power",
  "+test=commit_poll",
  "+test=short_apb_reset",
  "+test=status_build_end",
  "+test=power_up"
]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the APB registers are 32-bit words at word-aligned addresses, so the two low address bits are not decoded"
