include = "signoff/idrija_cpr_revd.limits.toml"
name = "idrija_cpr_revd"
design = "designs/idrija_cpr_revd.json"

# revision D is a layout of its own, built in build/revd from copies of the RTL with revision C's
# and revision D's patches (make GRADE=revd revd-sources)
[vars]
grade = "build/revd"

[files]
synth = "$grade/synth/idrija_cpr.v"
def = "$grade/pnr/final.def"
gds = "$grade/pnr/final.gds"

# revision B's constraint copies, with the second stepping's hold uncertainty (10 ps) and data
# transition (100 ps); the clock gates' checks come from their Liberty
[[mode]]
name = "func"
sdc = ["$grade/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$grade/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after the first global placement; the RTL ties scan_out low"

# clocks, resets and test controls are driven like the data ports
[[timing.port]]
name = ["gpu_clk", "cfg_clk", "gpu_rst_n", "cfg_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

# the specification budgets the scan ports in shift mode only; in func they get 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register transfer between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q", "u_cfg_rx.ack_q"]
reason = "request and acknowledge of the four-phase register transfer, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_set"]
reason = "the held register set is loaded only while the request is low and holds until the acknowledge returns; the gpu side takes it on the rising edge of the synchronized request"

[[crossing]]
scheme = "reset"
from = ["gpu_rst_n"]
to = ["u_gpu_rst_sync.async_stage"]
modes = ["func"]
reason = "asserted asynchronously into the reset synchronizer, released after two gpu_clk edges"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.async_stage"]
modes = ["func"]
reason = "asserted asynchronously into the reset synchronizer, released after two cfg_clk edges"

# quad origins are aligned down to the footprint, which is at least two pixels wide and high
[[allow]]
what = "unread_input"
names = ["frag_x[0]", "frag_x[6]", "frag_y[0]", "frag_y[6]"]
reason = "bit 0 of each lane's quad origin never matters, since a quad covers at least 2 x 2 fine pixels and its origin is aligned down to that size"

# the reset sweeps and rate_off would pass the design description's twelve runs, so they stand as
# a second bench, which the mutant and coverage checks run. Revision C's testbench reads
# build/revc/cases unless +cases names another folder, so every run names revision D's.
[[extra_bench]]
top = "cpr_tb"
files = ["build/revd/tb/cpr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_both_sweep +cases=build/revd/cases", "+test=reset_gpu_sweep +cases=build/revd/cases",
            "+test=rate_off +cases=build/revd/cases"]
