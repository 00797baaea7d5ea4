include = "signoff/bronzewing_full.limits.toml"
design = "designs/bronzewing_full.json"

[vars]
kitlib = "build/kit/asap7/lib/NLDM"

# The RTL at four lanes with release 1.5's function, synthesized and laid out afresh on the updated kit
[files]
synth = "build/bronzewing_full/synth/bronzewing.v"
def = "build/bronzewing_full/layout/final.def"
gds = "build/bronzewing_full/layout/final.gds"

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
files = ["build/bronzewing_full/src/model/bwx_model_pkg.sv", "build/bronzewing_full/src/tb/bwx_tb_pkg.sv", "tests/stream_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_port +seed=1", "+test=short_height +seed=1", "+test=short_width +seed=1"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# A drop-in replacement for the released block: the metal-only ECO's ports, pins, pin order and outline, and
# the M8 and M9 supply straps with their V8 vias, which are the block's supply pins. Placement, the clock tree
# and the grid below M8 are built afresh.
[frozen]
start = "build/bronzewing_metal_eco/eco/metal_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "full-rate derivative: the block at four lanes laid out afresh in the released block's outline, pins and supply straps"

[[rebuilt]]
committed = "views/full/bronzewing.lef"
built = "build/bronzewing_full/handoff/bronzewing.lef"

[[rebuilt]]
committed = "views/full/bronzewing_*.lib"
built = "build/bronzewing_full/handoff/bronzewing_*.lib"

# A copy whose model says four lanes while its RTL keeps two must fail the bench on the rate
[[fault]]
patch = "tests/faults/full_two_lane_rtl.patch"
fails = "bench"

# Checks of the project's own, each seen to fail on its planted fault
[[fault]]
name = "full_banned_instance"
build = "python3 tests/cases/eco_banned_instance.py build/bronzewing_full/layout/final.def build/bronzewing_full/layout/final.def build/kit/asap7/banned_cells.txt"
command = "python3 scripts/check_banned.py build/bronzewing_full/layout/final.def --banned build/kit/asap7/banned_cells.txt"
says = "FAILED, 1 banned instances"
needs = ["build/bronzewing_full/layout/final.def"]
