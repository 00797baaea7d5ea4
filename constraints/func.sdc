# Functional mode constraints

# ISP clock period: the sign-off level's (ISP_PERIOD, 800 ps for the faster speed grade), else the 1.1 GHz of
# the base, the kit-update ECO and the compact derivative
if {[info exists ::env(ISP_PERIOD)]} {
  set isp_period $::env(ISP_PERIOD)
} else {
  set isp_period 909
}
# Receiver clock period: the level's (RX_PERIOD: the faster speed grade times the receiver at the 1,600 ps that
# its bench runs, so that the workload's activity and the timing agree), else 550 MHz
if {[info exists ::env(RX_PERIOD)]} {
  set rx_period $::env(RX_PERIOD)
} else {
  set rx_period 1818
}
# Bound on rx_rst_n's assertion paths: 909 ps at every level, because its path to rx_ready lies wholly on the
# receiver's side (730 ps of its output budget) and does not scale with the ISP clock
set rx_reset_bound 909

# Clocks
create_clock -name isp_clk -period $isp_period [get_ports isp_clk]
set_clock_uncertainty -setup 27 [get_clocks isp_clk]
set_clock_uncertainty -hold 10 [get_clocks isp_clk]

create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 55 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shifting off, because this mode times the functional paths only.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers and clock gates in their functional setting, because test mode only serves the tester.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM macros to 10%, because their Liberty views are characterized at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set isp_outside [at_mean_arrival isp_clk]
set rx_outside [at_mean_arrival rx_clk]

# Receiver interface
set rx_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$rx_outside -max 730 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max 730 [get_ports rx_ready]
set_output_delay {*}$rx_outside -min 0 [get_ports rx_ready]

# Remosaic interface
set_input_delay {*}$isp_outside -max 450 [get_ports out_ready]
set_input_delay {*}$isp_outside -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$isp_outside -max 410 $out_outputs
set_output_delay {*}$isp_outside -min 0 $out_outputs

# Test ports
# Chains 0 and 1 hold the rx_clk flops and chains 2 to 15 the isp_clk flops, so each scan port is timed
# against the clock of its own chain.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$isp_outside -max [expr {0.40 * $isp_period}] $test_inputs
set_input_delay {*}$isp_outside -min 0 $test_inputs
set_input_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] -add_delay $test_inputs
set_input_delay {*}$rx_outside -min 0 -add_delay $test_inputs

set rx_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_scan_inputs
set_input_delay {*}$rx_outside -min 0 $rx_scan_inputs
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_scan_outputs
set_output_delay {*}$rx_outside -min 0 $rx_scan_outputs

set isp_scan_in {}
set isp_scan_out {}
for {set chain 2} {$chain < 16} {incr chain} {
  lappend isp_scan_in "scan_in\[$chain\]"
  lappend isp_scan_out "scan_out\[$chain\]"
}
set isp_scan_inputs [get_ports $isp_scan_in]
set_input_delay {*}$isp_outside -max [expr {0.40 * $isp_period}] $isp_scan_inputs
set_input_delay {*}$isp_outside -min 0 $isp_scan_inputs
set isp_scan_outputs [get_ports $isp_scan_out]
set_output_delay {*}$isp_outside -max [expr {0.40 * $isp_period}] $isp_scan_outputs
set_output_delay {*}$isp_outside -min 0 $isp_scan_outputs

# Reset ports
# Time the assertion through the synchronizers' clear pins, which the timer skips by default, because rx_ready
# and out_valid must fall within the port budgets once a reset asserts.
set ::sta_preset_clear_arcs_enabled 1
# Both resets assert asynchronously and release through the reset synchronizers. Where the two bounds are
# equal (909 ps at 1.1 GHz), one limit serves both ports, as before the speed grade, so that these levels keep
# the exceptions that their sign-off records count.
if {$rx_reset_bound == $isp_period} {
  # Bound the assertion paths, which also reach rx_ready and out_valid, to one ISP period.
  set_max_delay $isp_period -ignore_clock_latency -from [get_ports {isp_rst_n rx_rst_n}]
} else {
  # Bound isp_rst_n's assertion paths, which also reach out_valid, to one ISP period, so that out_valid falls
  # within a period of the reset.
  set_max_delay $isp_period -ignore_clock_latency -from [get_ports isp_rst_n]
  # Bound rx_rst_n's assertion paths, which also reach rx_ready, to the receiver-side bound above.
  set_max_delay $rx_reset_bound -ignore_clock_latency -from [get_ports rx_rst_n]
}
# isp_rst_n also closes rx_ready, through its receiver-side synchronizer. Its pin lies some 190 um from
# rx_ready, too far for rx_rst_n's 179 ps, so it is budgeted like a receiver input: 730 ps outside the block
# and the receiver's 730 ps output budget leave 358 ps of the 1,818 ps receiver period from pin to pin.
set_max_delay [expr {1818 - 730}] -ignore_clock_latency -from [get_ports isp_rst_n] -to [get_ports rx_ready]
# Hold has no meaning for an asynchronous assertion, and the release is retimed by the synchronizers.
set_false_path -hold -from [get_ports {isp_rst_n rx_rst_n}]

# Clock domain crossings
# isp_clk and rx_clk are asynchronous. The only paths between them are the FIFO's Gray pointers and the reset
# indications, each into a bwx_sync chain, and the FIFO words, which the synchronized write pointer qualifies.
# Bound their data delay to one ISP period so that a pointer never skews by more than one code.
set_max_delay $isp_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks isp_clk]
set_max_delay $isp_period -ignore_clock_latency -from [get_clocks isp_clk] -to [get_clocks rx_clk]
# Hold between asynchronous clocks has no fixed phase to check against, and the synchronizers absorb any race.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks isp_clk]
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks rx_clk]
