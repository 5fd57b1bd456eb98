include = "signoff/idrija_cpr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/idrija_cpr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
