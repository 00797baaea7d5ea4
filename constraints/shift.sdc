# Shift mode constraints

set shift_period 5000

# Clocks
create_clock -name isp_clk -period $shift_period [get_ports isp_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
set_clock_uncertainty -setup 55 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Select the scan inputs of every flop, because this mode times the chains.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers and open the clock gates, as the tester does during shift.
set_case_analysis 1 [get_ports test_mode]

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
set port_max [expr {0.40 * $shift_period}]

# ISP side ports
set isp_inputs [get_ports {out_ready}]
set_input_delay {*}$isp_outside -max $port_max $isp_inputs
set_input_delay {*}$isp_outside -min 0 $isp_inputs
set isp_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$isp_outside -max $port_max $isp_outputs
set_output_delay {*}$isp_outside -min 0 $isp_outputs

# Receiver side ports
set rx_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$rx_outside -max $port_max $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max $port_max [get_ports rx_ready]
set_output_delay {*}$rx_outside -min 0 [get_ports rx_ready]

# Scan ports
# Chains 0 and 1 hold the rx_clk flops and chains 2 to 15 the isp_clk flops, so each scan port is timed
# against the clock of its own chain.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$isp_outside -max $port_max $test_inputs
set_input_delay {*}$isp_outside -min 0 $test_inputs
set_input_delay {*}$rx_outside -max $port_max -add_delay $test_inputs
set_input_delay {*}$rx_outside -min 0 -add_delay $test_inputs

set rx_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_outside -max $port_max $rx_scan_inputs
set_input_delay {*}$rx_outside -min 0 $rx_scan_inputs
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_outside -max $port_max $rx_scan_outputs
set_output_delay {*}$rx_outside -min 0 $rx_scan_outputs

set isp_scan_in {}
set isp_scan_out {}
for {set chain 2} {$chain < 16} {incr chain} {
  lappend isp_scan_in "scan_in\[$chain\]"
  lappend isp_scan_out "scan_out\[$chain\]"
}
set isp_scan_inputs [get_ports $isp_scan_in]
set_input_delay {*}$isp_outside -max $port_max $isp_scan_inputs
set_input_delay {*}$isp_outside -min 0 $isp_scan_inputs
set isp_scan_outputs [get_ports $isp_scan_out]
set_output_delay {*}$isp_outside -max $port_max $isp_scan_outputs
set_output_delay {*}$isp_outside -min 0 $isp_scan_outputs

# Reset ports
# The resets assert asynchronously and, with test_mode high, pass the synchronizers straight to the
# registers. Bound their paths to one functional ISP period, as in the functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_ports {isp_rst_n rx_rst_n}]
# Hold has no meaning for an asynchronous assertion, and the tester holds the resets steady during shift.
set_false_path -hold -from [get_ports {isp_rst_n rx_rst_n}]

# Clock domain crossings
# The tester runs isp_clk and rx_clk without a fixed phase, and no chain mixes the two domains. Bound the
# functional crossings, which still exist in this mode, to the same 909 ps as in the functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks isp_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks isp_clk] -to [get_clocks rx_clk]
# Hold between clocks of no fixed phase has nothing to check against, and the synchronizers absorb any race.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks isp_clk]
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks rx_clk]
