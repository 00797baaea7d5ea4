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
scheme = "synchroniser"
from = ["rx_rst_n", "isp_rst_n"]
reason = "asynchronous reset ports, released through the reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"
