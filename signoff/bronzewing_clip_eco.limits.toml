# Bronzewing-XTC functional ECO: the clipped-subpixel count taken on the kit-update ECO database, ASAP7 with the kit update
kind = "block"
kit = "asap7"
cells = 100000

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
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 8.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Longest set_max_delay: isp_rst_n's assertion path to rx_ready, 1.088 ns, the receiver period
# (1.818 ns) less the 730 ps of a receiver input outside the block, because the reset pin lies on
# the south edge about 190 um from rx_ready. rx_rst_n's paths keep 0.909 ns, and every crossing
# into or out of isp_clk keeps the ISP period.
[timing]
max_delay_ns = 1.088

[[timing.clock]]
name = "isp_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.055]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.73]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "line_rate_ratio"
value = "bench_line_quads_per_kclk / (250 * bench_lanes)"
min = 1.0

# Frozen outline: 325.296 x 204.930 um, 1.6:1, at 54% utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
min = 66662.0
max = 66664.0

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.595
max = 1.605

# Power at SS over the workload: no more than the power-recovered block
[[goal]]
figure = "power_mw"
max = 97.0
