# Setup repair after placement

# Take repair inverters off the reset's path to rx_ready, which has 179 ps from port to port. Timing-driven
# placement split the last gate's net, which also feeds the FIFO's write side, and put two inverters ahead of
# the port buffer (rx_ready 22 ps later than in release 1.0). The port buffer is fed from ahead of each such
# pair again, a gate on the path is fed from ahead of a repair buffer, the other loads of each net on the
# path get a buffer beside its driver, and the path's nets are not to be touched, so that repair only sizes
# its cells.
set block [ord::get_db_block]
set port_buffer [[[[$block findBTerm rx_ready] getNet] getFirstOutput] getInst]
set bypassed 0
while {1} {
  set net [[$port_buffer findITerm A] getNet]
  set second [$net getFirstOutput]
  if {$second eq "NULL" || ![string match INV* [[[$second getInst] getMaster] getName]]} break
  set middle [[[$second getInst] findITerm A] getNet]
  set first [$middle getFirstOutput]
  if {$first eq "NULL" || ![string match INV* [[[$first getInst] getMaster] getName]]} break
  set source [[[$first getInst] findITerm A] getNet]
  $port_buffer setDoNotTouch 0
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $source
  $port_buffer setDoNotTouch 1
  foreach {inst output} [list [$second getInst] $net [$first getInst] $middle] {
    if {[llength [$output getITerms]] > 1} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  incr bypassed
}

# Take the path's pin off a repair buffer that placement put between two of its gates
set unbuffered 0
foreach path_end [find_timing_paths -from [get_ports rx_rst_n] -to [get_ports rx_ready] -path_delay max] {
  set pins [lmap point [get_property $path_end points] {sta::sta_to_db_pin [get_property $point pin]}]
  set removed 0
  foreach input $pins output [lrange $pins 1 end] load [lrange $pins 2 end] {
    # Skip the output pin of a buffer just removed
    if {$removed} {
      set removed 0
      continue
    }
    if {$load eq "" || $input eq "NULL" || $load eq "NULL"} continue
    if {![$input isInputSignal]} continue
    set buffer [$input getInst]
    if {![string match rebuffer* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set output_net [$output getNet]
    $load disconnect
    $load connect [$input getNet]
    if {[llength [$output_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      set removed 1
    }
    incr unbuffered
  }
}

# Give the other loads of each net on the path a buffer of their own beside the net's driver
set side_loads 0
foreach path_end [find_timing_paths -from [get_ports rx_rst_n] -to [get_ports rx_ready] -path_delay max] {
  set pins [lmap point [get_property $path_end points] {sta::sta_to_db_pin [get_property $point pin]}]
  foreach output $pins load [lrange $pins 1 end] {
    if {$output eq "NULL" || $load eq "" || $load eq "NULL" || ![$output isOutputSignal]} continue
    set others {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $load} { lappend others [sta::db_to_sta_pin $iterm] }
    }
    if {[llength $others] == 0} continue
    lassign [[$output getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others -buffer_name rx_ready_side \
      -net_name rx_ready_side -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr side_loads [llength $others]
  }
}

# Hold the port buffer and the new buffers in the path's corner region, the port buffer beside its pin.
# Made after the floorplan, they were not in its group, and legalizing pushed the port buffer 14 um north.
set corner_group [$block findGroup rx_reset_corner]
set pin_box [[$block findBTerm rx_ready] getBBox]
$port_buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
foreach inst [$block getInsts] {
  if {$inst ne $port_buffer && ![string match rx_ready_side* [$inst getName]]} continue
  if {[$inst getGroup] eq "NULL"} { $corner_group addInst $inst }
}

set kept 0
foreach path_end [find_timing_paths -from [get_ports rx_rst_n] -to [get_ports rx_ready] -path_delay max] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Repair: $bypassed inverter pairs and $unbuffered buffers taken off the rx_ready path,\
  $side_loads side loads buffered, $kept of its nets kept from buffering"

estimate_parasitics -placement
repair_timing_helper -setup {*}[expr {[info exists ::env(PLACE_REPAIR_ARGS)] ? $::env(PLACE_REPAIR_ARGS) : ""}]
