# revision D targets: gpu_clk at 1.0 GHz, a full-layer stepping after the second, so
# hold uncertainty 10 ps and data transition 100 ps from the start, with the memory
# clocks gated for power
# utilization, outline, keep-out, pin sides, slvt share, hold buffer area and
# clock transition at every corner are measured by the project's own scripts

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memories counted at their specified power
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

[timing]
max_slew_ns = 0.100

# clocks
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# fragment link, west edge
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# rate fill link, south edge
[[timing.port]]
name = "rate_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register port on cfg_clk, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# tile store stream, east edge
[[timing.port]]
name = "store_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = ["frag_*", "rate_*", "reg_*", "store_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fully covered 2x2-rate tile at 32 slots, workload run
[[goal]]
figure = "bench_fill_cycles"
max = 128

[[goal]]
figure = "bench_drain_cycles"
max = 256

# the same outline as revisions A to C (164.16 x 196.29 um), at most
[[goal]]
figure = "die_area_um2"
max = 32230

# workload at the typical corner, at most three quarters of revision A's 141.1 mW
[[goal]]
figure = "power_mw"
max = 105
