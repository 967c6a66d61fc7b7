kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["fullrate"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["gbd12"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "lane_clk*"
modes = ["fullrate"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane_clk*"
modes = ["gbd12"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = "pll_a"
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pll_b"
period_ns = 1.1111
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "cvt_*"
modes = ["fullrate"]
input_ns = [0.05, 0.3333]
against = "pin"

[[timing.port]]
name = "cvt_*"
modes = ["gbd12"]
input_ns = [0.05, 0.4444]
against = "pin"

[[timing.port]]
name = "cvt_*"
modes = ["shift"]
input_pct = [0, 50]

# the compensator and the output receiver clock these ports from north_clk and east_clk, which are
# generated on their output ports, so in the functional modes the budgets count from those pins
[[timing.port]]
name = "cmp_*"
modes = ["fullrate", "gbd12"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "pin"

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "out_*"
modes = ["fullrate", "gbd12"]
output_pct = [0, 45]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = "ring_req_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_rsp_*"
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_lane_gsps"
min = 19.2

[[goal]]
figure = "bench_release_latency_cycles"
max = 11
