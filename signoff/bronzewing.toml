include = "signoff/bronzewing.limits.toml"
design = "design.json"

[files]
synth = "build/bronzewing/synth/bronzewing.v"
def = "build/bronzewing/layout/final.def"
gds = "build/bronzewing/layout/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "isp_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports; each asserts through the clear of its reset synchronizer and releases on the synchronizer's second stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, one bit changing per step, each through three flops of the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_isp_reset_sync.hold_active", "u_rx_reset_sync.hold_active"]
reason = "reset indications into the other clock domain, asserted and released through two flops of that clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_row[*].row_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Frames of one to three lines or of 16 and 24 pixels between legal frames, and isp_rst_n asserted inside a train of
# packet beats, which the locked bench never draws
[[extra_bench]]
top = "stream_tb"
files = ["model/bwx_model_pkg.sv", "tb/bwx_tb_pkg.sv", "tests/stream_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_port +seed=1", "+test=short_height +seed=1", "+test=short_width +seed=1"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

[[rebuilt]]
committed = "views/bronzewing.lef"
built = "build/bronzewing/handoff/bronzewing.lef"

[[rebuilt]]
committed = "views/bronzewing_*.lib"
built = "build/bronzewing/handoff/bronzewing_*.lib"

[[fault]]
patch = "tests/faults/deeper_pipeline.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_index_past_end.patch"
fails = "bench"
