# Worst setup slack of each path group of a saved layout at the slow corner, with the worst path of each group.
# Placement parasitics, or the SPEF given in LAYOUT_SPEF. Clocks are ideal before the tree and propagated after.
# The groups are those that the speed grade's closure follows; a group that matches no path fails the report.

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x256.lib
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Pins by instance pattern and pin name, leaving out the macros
proc register_pins {pattern pin_name} {
  set pins {}
  foreach inst [get_cells -hier $pattern] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} continue
    set pin [get_pins -quiet -of_objects $inst -filter "name == $pin_name"]
    if {[llength $pin]} { lappend pins $pin }
  }
  return $pins
}

set macros [get_cells -hier -filter "ref_name =~ fakeram*"]
set macro_clocks [get_pins -of_objects $macros -filter "name == clk"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set sram_enables {}
foreach macro $macros {
  lappend sram_enables [get_pins [string map {u_ram u_clock_gate.u_icg} [get_full_name $macro]]/ENA]
}

# name, then the find_timing_paths arguments
set groups [list \
  [list correction_datapath -to [register_pins u_correct/* D]] \
  [list coefficient_accumulate -from [register_pins u_coef_engine/*accumulator* CLK] \
     -to [concat [register_pins u_coef_engine/*accumulator* D] [register_pins u_coef_engine/*coefficient* D]]] \
  [list coefficient_step -to [register_pins u_coef_engine/*step_* D]] \
  [list coefficient_other -to [register_pins u_coef_engine/* D]] \
  [list sram_gate_enables -to $sram_enables] \
  [list sram_read -from $macro_clocks] \
  [list sram_inputs -to $macro_inputs] \
  [list out_ready -from [get_ports out_ready]] \
  [list out_data -to [get_ports {out_valid out_data[*]}]] \
  [list isp_rst_n_to_out_valid -from [get_ports isp_rst_n] -to [get_ports out_valid]] \
  [list isp_rst_n -from [get_ports isp_rst_n]] \
  [list rx_rst_n -from [get_ports rx_rst_n]] \
  [list crossing_rx_to_isp -from [get_clocks rx_clk] -to [get_clocks isp_clk]] \
  [list crossing_isp_to_rx -from [get_clocks isp_clk] -to [get_clocks rx_clk]] \
  [list window -to [register_pins u_window/* D]] \
  [list line_buffers -to [register_pins u_line_buffers/* D]] \
  [list splitter -to [register_pins u_splitter/* D]] \
  [list out_stage -to [register_pins u_out_stage/* D]] \
  [list isp_clk_all -to [get_clocks isp_clk]] \
  [list rx_clk_all -to [get_clocks rx_clk]] \
]

puts [format "path_groups: %s, %s, SS, clocks %s, period isp_clk %s ps" $::env(LAYOUT_DB) $parasitics \
  [expr {$tree_built ? "propagated" : "ideal"}] [get_property [get_clocks isp_clk] period]]
puts [format "%-24s %9s %9s  %s" Group "Slack ps" "Misses" "Worst path"]
set failed 0
set worst_paths {}
foreach entry $groups {
  set name [lindex $entry 0]
  set arguments [lrange $entry 1 end]
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts [format "%-24s %9s %9s  %s" $name - - "FAIL: no path"]
    incr failed
    continue
  }
  # Paths come sorted within each of the timer's own groups (clocks, delay limits), so take the least slack
  set worst [lindex $paths 0]
  set misses 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr misses }
    if {$slack < [get_property $worst slack]} { set worst $path }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "%-24s %9.1f %9d  %s -> %s" $name [get_property $worst slack] $misses $start $end]
  lappend worst_paths $name $worst
}
foreach {name path} $worst_paths {
  puts "\npath_groups: worst path of $name"
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {fanout cap slew} -digits 1 -format full_clock_expanded
}
if {$failed} { error "path_groups: $failed groups match no path" }
