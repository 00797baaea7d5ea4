# Timing repair after the clock tree

set block [ord::get_db_block]

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_reorder.tcl

# Hang each SRAM clock gate on the register tree of its clock, through a buffer of its own on the net that
# feeds the nearest ungated leaf. The gate stands beside its macro's clock pin and drives the pin through a
# clock buffer, because the gate alone gives the 25 fF pin a slew over the limit at SS.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $net getName
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set root [clock_root $net]
  if {$root eq ""} continue
  lappend leaves [list {*}[[$inst findITerm CLK] getAvgXY] [$driver getInst] $root]
}

set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set hung 0
set ::sram_feeds {}
dict for {name entry} $::sram_gates {
  lassign $entry gate_name root
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Place the gate and the pin's buffer beside the macro's clock pin
  set gated_net [$clock_pin getNet]
  set pin_buffer [odb::dbInst_create $block $pin_master "clkbuf_sram_pin_$hung"]
  set pin_net [odb::dbNet_create $block "clknet_sram_pin_$hung"]
  $pin_net setSigType CLOCK
  $gated_net setSigType CLOCK
  $clock_pin disconnect
  [$pin_buffer findITerm A] connect $gated_net
  [$pin_buffer findITerm Y] connect $pin_net
  $clock_pin connect $pin_net
  set site_x [expr {$pin_x - [ord::microns_to_dbu 2.0]}]
  $pin_buffer setLocation $site_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  $gate setLocation [expr {$site_x - [ord::microns_to_dbu 2.0]}] $pin_y
  $gate setPlacementStatus PLACED

  # Feed the gate from the tree
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf ok x y leaf_buffer leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_buffer $leaf_buffer
    }
  }
  set feed [[$best_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $feed_master "clkbuf_sram_$hung"]
  set net [odb::dbNet_create $block "clknet_sram_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lassign [$best_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::sram_feeds $name [list $buffer $root]
  puts [format "Clock tree: %s gated by %s, fed from %s beside %s" $name $gate_name [$feed getName] \
    [$best_buffer getName]]
  incr hung
}
global_connect

# Read the constraints again, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Return the late arrival of a clock's rising edge at a pin in the first scene
proc late_arrival {pin clock} {
  set scene [[lindex [sta::scenes] 0] name]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
  return ""
}

# Return the late arrival at the driver of a clock net, zero at the clock port
proc net_arrival {net clock} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  late_arrival [sta::db_to_sta_pin $driver] $clock
}

# Return the register mean of a clock's late arrival, without the macros
proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set late [late_arrival $pin $clock]
    if {$late eq ""} continue
    set total [expr {$total + $late}]
    incr count
  }
  expr {$total / max($count, 1)}
}

# Clock each macro about 10 ps ahead of the registers' mean. Its buffer is fed from the net of the tree, on
# the path from its leaf up to the root, that comes closest, and is placed beside that net's driver so that
# the upper net carries no long branch. The macro's 50 ps hold time is typical only, and a macro clocked
# after the write-data registers' leaves gave the thinnest hold paths of the block (2.7 ps at FF in
# signoff-03), while its inputs and outputs keep about 100 ps of setup slack at SS.
set candidates {}
dict for {name entry} $::sram_feeds {
  lassign $entry buffer root
  set net [[$buffer findITerm A] getNet]
  set path [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
  dict set candidates $name $path
}

set moved 0
foreach pass {1 2} {
  foreach clock [lsort -unique [lmap entry [dict values $::sram_feeds] {lindex $entry 1}]] {
    set target [expr {[register_mean $clock] - 10.0}]
    dict for {name entry} $::sram_feeds {
      lassign $entry buffer root
      if {$root ne $clock} continue
      set clock_pin [[$block findInst $name] findITerm clk]
      set feed [[$buffer findITerm A] getNet]
      set late [late_arrival [sta::db_to_sta_pin $clock_pin] $clock]
      if {$late eq ""} continue
      set own_delay [expr {$late - [net_arrival $feed $clock]}]

      # Keep the candidate whose predicted arrival lies nearest the target
      set best $feed
      set best_error [expr {abs($late - $target)}]
      foreach net [dict get $candidates $name] {
        set predicted [expr {[net_arrival $net $clock] + $own_delay}]
        if {abs($predicted - $target) < $best_error} {
          set best $net
          set best_error [expr {abs($predicted - $target)}]
        }
      }
      if {$best eq $feed} continue
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      set driver [$best getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
      }
      puts [format "Clock tree: pass %d, %s %+.1f ps from the register mean, fed from %s" $pass $name \
        [expr {$late - $target - 10.0}] [$best getName]]
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock tree: $moved macro feeds moved"

report_clock_skew -digits 1

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
