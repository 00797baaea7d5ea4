# Bronzewing-XTC faster speed grade: the compact derivative with the ISP clock at 1.25 GHz, ASAP7 with the kit update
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
period_ns = 0.800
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

# Remosaic port: the requirements' 450 ps (ready) and 410 ps (data), unchanged at the faster clock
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

# Derivative outline, frozen at its first layout at 65% utilization of the core less the keep-out:
# die 298.512 x 188.190 um (56,177.0 um2), core 1.6:1
[[goal]]
figure = "die_area_um2"
min = 56176.0
max = 56178.0

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.595
max = 1.605

# Power at SS over the workload: 64 mW of fixed macro power plus release 1.1's 33 mW for the rest,
# scaled by 1.25 / 1.1
[[goal]]
figure = "power_mw"
max = 101.0
