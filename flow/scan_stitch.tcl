# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set column_width 4.0

# Trace a clock net back to its port, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} { return $clock_port_of($start) }
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  set clock_port_of($start) $port
  return $port
}

# Follow a net through buffers and inverters to the flops whose D it drives
proc d_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match SDFH* $master]} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(INV|BUF|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    puts "Scan stitch: no clock port found for [$inst getName]"
    set domain unknown
  }
  dict set flops [$inst getName] $domain
}

# Group each synchronizer's stages in shift order, so that no chain leaves a first or middle stage
# for anything but the next stage. A stage is a flop named *.stage[i] whose output reaches the D of another.
set next_stage {}
set has_previous {}
dict for {name domain} $flops {
  if {![regexp {^(.*)\.stage\\\[[0-9]+\\\]} $name -> prefix]} continue
  set inst [$block findInst $name]
  foreach load [d_loads [[$inst findITerm QN] getNet]] {
    set load_name [$load getName]
    if {[string first "$prefix.stage\\\[" $load_name] == 0 && $load_name ne $name} {
      dict set next_stage $name $load_name
      dict set has_previous $load_name 1
    }
  }
}

# Form the units that are placed in a chain as one: a plain flop, or a synchronizer in stage order
set units {}
set synchronizer_units 0
dict for {name domain} $flops {
  if {[dict exists $has_previous $name]} continue
  set members [list $name]
  while {[dict exists $next_stage [lindex $members end]]} {
    lappend members [dict get $next_stage [lindex $members end]]
  }
  if {[llength $members] > 1} { incr synchronizer_units }
  lassign [center [$block findInst $name]] x y
  lappend units [list $x $y $domain $members]
}
puts "Scan stitch: [dict size $flops] scan flops in [llength $units] units, $synchronizer_units synchronizer groups"

# Share the chains among the domains by flop count, at least one each
set domain_flops {}
foreach unit $units { dict incr domain_flops [lindex $unit 2] [llength [lindex $unit 3]] }
set total [dict size $flops]
set domain_chains {}
dict for {domain count} $domain_flops {
  dict set domain_chains $domain [expr {max(1, round(double($chain_count) * $count / $total))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_flops] 0]
set assigned [tcl::mathop::+ {*}[dict values $domain_chains]]
dict incr domain_chains $largest [expr {$chain_count - $assigned}]
dict for {domain chains} $domain_chains {
  puts "Scan stitch: $domain has [dict get $domain_flops $domain] flops in $chains chains"
}

# Cut each domain into strips of equal flop count, west to east
set strips {}
dict for {domain chains} $domain_chains {
  set members [lsort -real -index 0 [lsearch -all -inline -index 2 -exact $units $domain]]
  set target [expr {double([dict get $domain_flops $domain]) / $chains}]
  set strip {}
  set count 0
  set cut 1
  foreach unit $members {
    lappend strip $unit
    incr count [llength [lindex $unit 3]]
    if {$count >= $cut * $target - 0.5 && $cut < $chains} {
      lappend strips $strip
      set strip {}
      incr cut
    }
  }
  lappend strips $strip
}

# Number the chains of the smaller domain first and each domain's strips west to east. The constraints
# time scan_in and scan_out by chain number, and the western strips take the western scan pins.
set ranked {}
foreach strip $strips {
  set domain [lindex $strip 0 2]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap unit $strip {lindex $unit 0}]] / [llength $strip]}]
  lappend ranked [list [dict get $domain_flops $domain] $mean_x $strip]
}
set strips [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {lindex $entry 2}]

# Start and end each chain on the units of its domain nearest its scan pins. The last flop's output also
# drives scan_out, and the receiver's output budget leaves that path under 200 ps, as it does for scan_in.
proc take_nearest {strips_name domain term {single 0}} {
  upvar $strips_name strips
  lassign [pin_center $term] pin_x pin_y
  set best_distance 1e9
  set index 0
  foreach strip $strips {
    if {[lindex $strip 0 2] eq $domain} {
      set position 0
      foreach unit $strip {
        if {$single && [llength [lindex $unit 3]] > 1} { incr position; continue }
        set distance [expr {abs([lindex $unit 0] - $pin_x) + abs([lindex $unit 1] - $pin_y)}]
        if {$distance < $best_distance} {
          set best [list $index $position $unit]
          set best_distance $distance
        }
        incr position
      }
    }
    incr index
  }
  lassign $best strip_index position unit
  lset strips $strip_index [lreplace [lindex $strips $strip_index] $position $position]
  return $unit
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [lindex $strips $chain 0 2]
  lappend tails [take_nearest strips $domain [$block findBTerm "scan_out\[$chain\]"] 1]
  lappend heads [take_nearest strips $domain [$block findBTerm "scan_in\[$chain\]"]]
}

# Order each strip as a serpentine over an even count of columns, from the south-west corner north and
# back, so that the chain starts and ends at the south edge
set chains {}
foreach strip $strips head $heads tail $tails {
  set xs [lmap unit $strip {lindex $unit 0}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($x1 - $x0) / (2 * $column_width)))}]
  set width [expr {max(($x1 - $x0) / $columns, 1e-3)}]
  set by_column {}
  foreach unit $strip {
    set column [expr {min($columns - 1, int(([lindex $unit 0] - $x0) / $width))}]
    dict lappend by_column $column $unit
  }
  set order [lindex $head 3]
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $by_column $column]} continue
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real $direction -index 1 [dict get $by_column $column]] {
      lappend order {*}[lindex $unit 3]
    }
  }
  lappend order {*}[lindex $tail 3]
  lappend chains $order
}

# Port buffers. scan_out gets a stronger one, since repair may not resize it and the last flops of the
# eastern chains lie some 70 um from their pins.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set out_buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
# Functional outputs get a low-Vt BUFx4f, since no repair may resize a port buffer: with BUFx2 the
# reset's path from rx_rst_n to rx_ready spent 60 ps in it and missed its 179 ps by 30 ps.
set port_out_master [$db findMaster BUFx4f_ASAP7_75t_L]

# Stitch: scan_in through a buffer to the first SI, each QN to the next SI, the last QN through a buffer
# to scan_out
set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "# chain\tposition\tinstance\tclock"
set chain 0
foreach order $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $port_net
  }

  # Buffer scan_in at its pin, as every other input is
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm Y] connect $previous
  lassign [pin_center $in_term] in_x in_y
  $in_buffer setLocation [ord::microns_to_dbu $in_x] [[$block getCoreArea] yMin]
  $in_buffer setPlacementStatus PLACED
  $in_buffer setDoNotTouch 1
  set wire 0.0
  lassign [pin_center $in_term] last_x last_y
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [center $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $chain_file "$chain\t$position\t[string map {\\ {}} $name]\t[dict get $flops $name]"
    incr position
  }

  # Drive scan_out from the last QN in place of its tie cell
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    if {[regexp {^(TIE|BUF)} [[$old getMaster] getName]]} { odb::dbInst_destroy $old }
  }
  set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [$block findInst [lindex $order end]]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lassign [pin_center $out_term] pin_x pin_y
  set wire [expr {$wire + abs($pin_x - $last_x) + abs($pin_y - $last_y)}]

  lassign [pin_center $in_term] in_x in_y
  lassign [center [$block findInst [lindex $order 0]]] head_x head_y
  set head_distance [expr {abs($head_x - $in_x) + abs($head_y - $in_y)}]
  set tail_distance [expr {abs($pin_x - $last_x) + abs($pin_y - $last_y)}]
  puts [format "Scan stitch: chain %2d, %-7s %5d flops, %6.0f um by location, ends %3.0f and %3.0f um from the pins" \
    $chain [dict get $flops [lindex $order 0]] [llength $order] $wire $head_distance $tail_distance]
  incr chain
}
close $chain_file

# Remove the tie cells that now drive nothing
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan stitch: $removed unused tie cells removed, chain order in $::env(SCAN_CHAINS)"

# Give every signal port a buffer of its own and keep it from removal. Timing-driven placement and setup
# repair take out buffers on paths that miss (out_ready lost its own), and a port that meets logic directly
# fails the sign-off command.
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[lsearch -exact [lmap iterm $iterms {[$iterm getMTerm] getName}] CLK] >= 0} continue
  set first [lindex $iterms 0]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[$first getInst] getMaster] getName]]} {
    if {[$bterm getIoType] eq "OUTPUT" && ![[$first getInst] isDoNotTouch]} { [$first getInst] swapMaster $port_out_master }
    [$first getInst] setDoNotTouch 1
    incr kept
    continue
  }
  set port_name [regsub -all {[][]} [$bterm getName] _]
  set master [expr {[$bterm getIoType] eq "OUTPUT" ? $port_out_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master "port_buffer_$port_name"]
  set inner [odb::dbNet_create $block "port_net_$port_name"]

  # Move an input's loads behind the new buffer, or an output's driver and inner loads ahead of it. The
  # port keeps the net of its own name: a net named like an output port but not on it reads, in the
  # sign-off DEF, as a loop through the buffer and a fight on the port.
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [pin_center $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
puts "Scan stitch: $kept port buffers kept from removal, $added added"

# Join the new buffers to the supplies
global_connect
