include = "signoff/bronzewing_fast.limits.toml"
design = "designs/bronzewing_fast.json"

[vars]
kitlib = "build/kit/asap7/lib/NLDM"

# Same RTL as the base, synthesized on the updated kit with SLVT cells
[files]
synth = "build/bronzewing_fast/synth/bronzewing.v"
def = "build/bronzewing_fast/layout/final.def"
gds = "build/bronzewing_fast/layout/final.gds"

# Updated kit: Liberty without the banned cells, extraction rules with the raised capacitance

[[corner]]
name = "SS"
lib = [
  "$kitlib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
  "$kitlib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
  "$kitlib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "$kitlib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
  "$kitlib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
  "$kitlib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "$kitlib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
  "$kitlib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
  "$kitlib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
]
rcx = "build/kit/asap7/rcx_patterns.rules"

[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/kit/asap7/lef/fakeram_256x128.lef",
  "build/kit/asap7/lef/fakeram7_256x256.lef",
]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# The functional constraints take the clock periods from ISP_PERIOD and RX_PERIOD, as the layout flow of this
# level does: the receiver at the 1.600 ns that the bench runs, so that the workload's power is known
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { ISP_PERIOD = "800", RX_PERIOD = "1600" }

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
committed = "views/fast/bronzewing.lef"
built = "build/bronzewing_fast/handoff/bronzewing.lef"

[[rebuilt]]
committed = "views/fast/bronzewing_*.lib"
built = "build/bronzewing_fast/handoff/bronzewing_*.lib"

[[fault]]
patch = "tests/faults/deeper_pipeline.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_index_past_end.patch"
fails = "bench"

# Checks of the project's own, each seen to fail on its planted fault
[[fault]]
name = "fast_banned_instance"
build = "python3 tests/cases/eco_banned_instance.py build/bronzewing_fast/layout/final.def build/bronzewing_fast/layout/final.def build/kit/asap7/banned_cells.txt"
command = "python3 scripts/check_banned.py build/bronzewing_fast/layout/final.def --banned build/kit/asap7/banned_cells.txt"
says = "FAILED, 1 banned instances"
needs = ["build/bronzewing_fast/layout/final.def"]
