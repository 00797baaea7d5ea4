# Timing repair after the clock tree for the faster speed grade: that of every level, then the slew of the
# test_mode nets
source $::env(FLOW_DIR)/post_cts.tcl

# test_mode is held by case analysis in the flow's constraints, so its nets carry no slew and no repair buffers
# them. The sign-off checks their slew all the same: in bronzewing_fast-01 the test_mode inverter of the
# receiver's reset synchronizer, an INVx1, drove 76 um of wire to two repair buffers with 323.5 ps of slew at SS
# against the library's 320 ps. Release the case analysis for a repair of slew and capacitance alone, then hold
# the port again.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
