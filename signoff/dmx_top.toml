include = ["signoff/dmx_top.limits.toml", "signoff/dmx_top.feed.toml"]
design = "design.json"
# the constraint audit times every one of the top's 8,381 ports twice, which took over the default
# 60 minutes on run top-31 (it had reached 3,875 ports of the second pass)
patience = 3

[files]
synth = "build/dmx_top/synth.v"
odb = "build/dmx_top/final.odb"
gds = "build/dmx_top/final.gds"

[[mode]]
name = "fullrate"
sdc = ["constraints/dmx_top/fullrate.sdc"]

[[mode]]
name = "gbd12"
sdc = ["constraints/dmx_top/gbd12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmx_top/shift.sdc"]

# the forwarded clocks, which time the north and east ports, carry core_clk's uncertainty
[[timing.clock]]
name = ["north_clk", "east_clk"]
modes = ["fullrate"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["north_clk", "east_clk"]
modes = ["gbd12"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = ["north_clk", "east_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# The top is laid out with the partition's routing view, whose M5 obstruction covers only its pin
# bands; the top's own routing blockages cover the rest of its M5 (specification, Routing).
[[macro]]
name = "dmx_lane"
lef = "build/dmx_top/dmx_lane_route.lef"
gds = "build/dmx_lane/final.gds"
lib = { slow = "build/dmx_lane/dmx_lane_SS.lib", typical = "build/dmx_lane/dmx_lane_TT.lib", fast = "build/dmx_lane/dmx_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during placement, and the RTL ties the top's scan outputs low"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*", "core_rst_n", "ring_rst_n"]
to = ["u_lane*"]
reason = "reset pins of the partitions, which release them through their own reset synchronizers and sign off those crossings themselves"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "reset pins, each released through a two-flop reset synchronizer in its domain"

[[crossing]]
scheme = "synchroniser"
from = ["clk_rst_n"]
to = ["u_clock_mux.g_branch*.u_reset_sync.stage1", "u_clock_mux.u_ring_reset_sync.stage1"]
reason = "clock mux reset, synchronized on each source's falling edge, where it clears a running branch, and on ring_clk for the count that clears a stopped one"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n"]
reason = "clears the clock mux's ring_clk count at once while high; the count's first stage then takes the synchronized clk_rst_n, which is still high, so the release meets no change"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.stop_clear"]
to = ["u_clock_mux.g_branch*"]
reason = "ring_clk count into every clock mux branch's asynchronous clear: set at least five ring_clk cycles after clk_rst_n falls, when a running branch has already cleared itself on its own falling edge, and cleared with clk_rst_n while the branch's synchronous clear still holds"

[[crossing]]
scheme = "synchroniser"
from = ["rate_select", "u_clock_mux.g_branch*.clock_enable"]
to = ["u_clock_mux.g_branch*.u_sync.stage1"]
gated_by = ["rate_select", "u_clock_mux.g_branch*.clock_enable"]
reason = "clock mux select: each branch's request is the rate select and the other branches' enables, which change one at a time, break before make"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.g_branch*.clock_enable"]
to = ["u_top_node.u_clock_status_sync.stage1"]
reason = "branch enables read back as CLOCK_STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_node.u_config_cdc.request", "u_top_node.u_config_cdc.acknowledge", "configured", "u_top_node.u_status_cdc.request", "u_top_node.u_status_cdc.acknowledge"]
reason = "request, acknowledge and refresh of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_top_node.u_config_cdc.hold", "u_top_node.u_status_cdc.hold"]
reason = "held words of the handshakes, captured two edges after the synchronized request"
