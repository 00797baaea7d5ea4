# After the first global placement of the full-rate derivative: the scan chains, stitched by location as at
# every level, then the spare cells
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/full_spares.tcl
