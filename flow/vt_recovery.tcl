# Threshold-voltage recovery after global routing, before detailed routing
#
# Synthesis and the repairs pick SLVT and LVT cells for paths that they time as late, and many of those paths
# end with slack once the tree is built and the wires are known. Each such cell goes back to the next higher
# threshold voltage of the same footprint (SLVT to LVT, LVT to RVT) where every path through it keeps slack.
# Rounds take the cells with the most slack first; a round's swaps are taken back on each cell whose paths then
# fall under VT_RECOVERY_MARGIN ps of setup slack on the global routes. Sizes, buffers and placement stay, so
# the routing guides hold. Clock tree cells and the cells that the flow keeps untouched are left as they are.

set margin $::env(VT_RECOVERY_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]
set higher {SL L L R}

proc vt_counts {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
  }
  return $counts
}

# Least setup slack over the output pins of an instance, or "" where no path is timed through it
proc output_slack {inst} {
  set least ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack eq "" || $slack > 1e29} continue
    if {$least eq "" || $slack < $least} { set least $slack }
  }
  return $least
}

estimate_parasitics -global_routing
set before [vt_counts $block]
set wns_before [sta::worst_slack -max]
set floor [expr {min($wns_before, $margin)}]

# Take back swaps on and beside the paths under the floor: the cells on each such path, and the other loads of
# its nets, whose input capacitance the path's drivers see
proc take_back {floor} {
  set back 0
  while {[sta::worst_slack -max] < $floor} {
    set reverted 0
    foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set candidates [list [$iterm getInst]]
        set net [$iterm getNet]
        if {$net ne "NULL"} { foreach other [$net getITerms] { lappend candidates [$other getInst] } }
        foreach inst $candidates {
          if {![dict exists $::vt_swapped $inst]} continue
          $inst swapMaster [dict get $::vt_swapped $inst]
          dict unset ::vt_swapped $inst
          incr reverted
        }
      }
    }
    if {$reverted == 0} break
    incr back $reverted
  }
  return $back
}

set ::vt_swapped [dict create]
set returned 0
foreach threshold {200 150 110 80 60} {
  # Cells whose paths all have at least the round's threshold, with a higher-Vt twin of the same size
  set round 0
  set round_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $::vt_swapped $inst]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} continue
    if {[string match *clkbuf* [$inst getName]] || [string match ICG* $name]} continue
    set twin [$db findMaster "$stem[dict get $higher $flavour]"]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $threshold} continue
    dict set ::vt_swapped $inst [$inst getMaster]
    lappend round_cells $inst
    $inst swapMaster $twin
    incr round
  }
  set back [take_back $floor]

  # Take the whole round back where the loss lies off the paths that take_back walks
  if {[sta::worst_slack -max] < $floor - 0.05} {
    foreach inst $round_cells {
      if {![dict exists $::vt_swapped $inst]} continue
      $inst swapMaster [dict get $::vt_swapped $inst]
      dict unset ::vt_swapped $inst
      incr back
    }
  }
  incr returned $back
  puts [format "Vt recovery: round at %d ps, %d cells to a higher Vt, %d taken back, worst setup slack %.1f ps" \
    $threshold $round $back [sta::worst_slack -max]]
}
set kept [dict size $::vt_swapped]

set after [vt_counts $block]
set wns_after [sta::worst_slack -max]
puts [format "Vt recovery: %d cells to a higher Vt (%d taken back); SLVT %d -> %d, LVT %d -> %d, RVT %d -> %d;\
  worst setup slack %.1f -> %.1f ps (margin %s ps)" $kept $returned [dict get $before SL] [dict get $after SL] \
  [dict get $before L] [dict get $after L] [dict get $before R] [dict get $after R] $wns_before $wns_after $margin]
if {$wns_after < $floor - 0.05} {
  error "Vt recovery: worst setup slack fell to $wns_after ps, under [format %.1f $floor] ps"
}
