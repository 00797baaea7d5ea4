include = "signoff/bronzewing.limits.toml"
design = "design.json"

[vars]
kitlib = "build/kit/asap7/lib/NLDM"

# The design and RTL are those of the base, so the synthesized netlist is the base's
[files]
synth = "build/bronzewing/synth/bronzewing.v"
def = "build/bronzewing/eco/eco.def"
gds = "build/bronzewing/eco/eco.gds"

# Updated kit: Liberty without the banned cells, extraction rules with the raised capacitance. The base's
# synthesized netlist still holds banned cells, so each corner reads their installed views as an extra
# library; check_banned.py keeps them out of the ECO.

[[corner]]
name = "SS"
lib = [
  "$kitlib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
  "$kitlib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
  "$kitlib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
  "$kitlib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
]
extra_lib = ["build/bronzewing/eco/banned_views/banned_cells_SS.lib"]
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
extra_lib = ["build/bronzewing/eco/banned_views/banned_cells_TT.lib"]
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
extra_lib = ["build/bronzewing/eco/banned_views/banned_cells_FF.lib"]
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
files = ["model/bwx_model_pkg.sv", "tb/bwx_tb_pkg.sv", "tests/stream_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_port +seed=1", "+test=short_height +seed=1", "+test=short_width +seed=1"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# The ECO holds the base's ports, pins, outline and clock tree. The M8 and M9 power mesh and the V7 and V8 vias
# carry no signal, so they must be unchanged. The rails and the M5 to M7 straps share their layers with
# signal wires and are compared by check_eco_frozen.py.
[frozen]
start = "build/bronzewing/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "kit update ECO: banned cells replaced and timing repaired on the routed base, with the outline, pins, macros and power grid held"

# Checks of the project's own, each seen to fail on its planted fault
[[fault]]
name = "eco_banned_instance"
build = "python3 tests/cases/eco_banned_instance.py build/bronzewing/eco/eco.def build/bronzewing/eco/eco.def build/kit/asap7/banned_cells.txt"
command = "python3 scripts/check_banned.py build/bronzewing/eco/eco.def --banned build/kit/asap7/banned_cells.txt"
says = "FAILED, 1 banned instances"
needs = ["build/bronzewing/eco/eco.def"]

[[fault]]
name = "eco_uncaused_move"
build = "python3 tests/cases/eco_uncaused_move.py build/bronzewing/eco/eco.def build/bronzewing/eco/eco.def"
command = "python3 scripts/eco_report.py --base build/bronzewing/layout/final.def --eco build/bronzewing/eco/eco.def --log build/bronzewing/eco/eco_log.csv --csv build/bronzewing/tests/eco_changes.csv --rst build/bronzewing/tests/eco.rst"
says = "FAILED, 1 changed instances have no recorded cause"
needs = ["build/bronzewing/eco/eco.def", "build/bronzewing/layout/final.def", "build/bronzewing/eco/eco_log.csv"]

[[fault]]
name = "eco_moved_strap"
build = "python3 tests/cases/eco_moved_strap.py build/bronzewing/eco/eco.def build/bronzewing/eco/eco.def"
command = "python3 scripts/check_eco_frozen.py --base build/bronzewing/layout/final.def --eco build/bronzewing/eco/eco.def"
says = "FAILED, power grid VDD: 1 missing, 1 new"
needs = ["build/bronzewing/eco/eco.def", "build/bronzewing/layout/final.def"]

[[rebuilt]]
committed = "views/eco/bronzewing.lef"
built = "build/bronzewing/handoff-eco/bronzewing.lef"

[[rebuilt]]
committed = "views/eco/bronzewing_*.lib"
built = "build/bronzewing/handoff-eco/bronzewing_*.lib"
