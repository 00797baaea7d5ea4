# Scan chain order by clock leaf

# Reorder each chain so that flops on one leaf net of the clock tree follow each other. A shift step between
# two flops of one leaf sees almost no skew, while one between leaves needs hold buffers. Chains keep their
# flops, their first and last flop and the stage order of each synchronizer.
set block [ord::get_db_block]

# Read the chains as stitched
set chains {}
set input [open $::env(SCAN_CHAINS)]
foreach line [split [read $input] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $input

# Find the database name of a flop from its name in the chain file
proc scan_flop {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

set removed_buffers 0
set output [open $::env(SCAN_CHAINS).new w]
puts $output "# chain\tposition\tinstance\tclock"
set total_before 0
set total_after 0
dict for {chain members} $chains {
  set insts [lmap member $members {scan_flop $block [lindex $member 0]}]
  set clocks [lmap member $members {lindex $member 1}]

  # Keep each synchronizer's stages together and in order, as the stitch step put them
  set units {}
  set unit {}
  set last_prefix ""
  foreach inst $insts {
    set prefix ""
    regexp {^(.*)\.stage\\\[} [$inst getName] -> prefix
    if {[llength $unit] > 0 && ($prefix eq "" || $prefix ne $last_prefix)} {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
    set last_prefix $prefix
  }
  lappend units $unit

  # Count the changes of leaf along the chain before and after
  set head [lindex $units 0]
  set tail [lindex $units end]
  set middle [lrange $units 1 end-1]
  set leaves_before 0
  set last ""
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    if {$leaf ne $last} { incr leaves_before }
    set last $leaf
  }

  # Rank each leaf by the mean position of its units in the stitched order, and keep that order within a leaf
  set position 0
  set sum {}
  set count {}
  set by_leaf {}
  foreach unit $middle {
    set leaf [leaf_of [lindex $unit 0]]
    dict incr sum $leaf $position
    dict incr count $leaf
    dict lappend by_leaf $leaf $unit
    incr position
  }
  set ranked {}
  dict for {leaf total} $sum {
    lappend ranked [list [expr {double($total) / [dict get $count $leaf]}] $leaf]
  }
  set order [list $head]
  foreach entry [lsort -real -index 0 $ranked] {
    lappend order {*}[dict get $by_leaf [lindex $entry 1]]
  }
  lappend order $tail

  set leaves_after 0
  set last ""
  foreach unit $order {
    set leaf [leaf_of [lindex $unit 0]]
    if {$leaf ne $last} { incr leaves_after }
    set last $leaf
  }
  incr total_before $leaves_before
  incr total_after $leaves_after

  # Connect each SI to the QN before it, and drop the buffers that only served the old order
  set flat [concat {*}$order]
  set old_drivers {}
  set previous ""
  set position 0
  foreach inst $flat {
    if {$previous ne ""} {
      set scan_input [$inst findITerm SI]
      set old_net [$scan_input getNet]
      set new_net [[$previous findITerm QN] getNet]
      if {$old_net ne $new_net} {
        set driver [$old_net getFirstOutput]
        if {$driver ne "NULL"} { lappend old_drivers [$driver getInst] }
        $scan_input disconnect
        $scan_input connect $new_net
      }
    }
    puts $output "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[lindex $clocks 0]"
    set previous $inst
    incr position
  }
  while {[llength $old_drivers] > 0} {
    set next_drivers {}
    foreach inst $old_drivers {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0} continue
      set in_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed_buffers
      set driver [$in_net getFirstOutput]
      if {$driver ne "NULL"} { lappend next_drivers [$driver getInst] }
    }
    set old_drivers $next_drivers
  }
}
close $output
file rename -force $::env(SCAN_CHAINS).new $::env(SCAN_CHAINS)
puts "Scan reorder: $total_before changes of clock leaf along the chains before, $total_after after,\
  $removed_buffers unused buffers removed"
