# Spare cells of the functional ECO

set spare_masters {
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  and AND2x2_ASAP7_75t_R
  or OR2x2_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  ao AO21x1_ASAP7_75t_R
  oa OA21x2_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}
dict for {kind master_name} $spare_masters {
  if {[$db findMaster $master_name] eq "NULL" || $master_name in $banned} { error "ECO: spare master $master_name is not allowed" }
}
set spare_pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set spare_reach [ord::microns_to_dbu $::env(SPARE_PLACE_REACH)]

# Find the logic area: the core less the macros with their halo and the placement blockages
set core [$block getCoreArea]
set keepouts {}
set halo [ord::microns_to_dbu 2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_logic {x y} {
  global core keepouts
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# Collect the functional registers
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { lappend registers [center $inst] }
}

# Find the leaf nets of the isp_clk tree, which a spare flop takes its clock from
proc clock_root_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  if {[clock_root_port $net] eq "isp_clk"} { lappend leaves $net }
}
if {[llength $leaves] == 0} { error "ECO: no isp_clk leaf net found" }

# Lay groups on a grid over the logic area where registers are near, then add groups where one is still out of reach
set groups {}
set x_first [expr {[$core xMin] + $spare_pitch / 2}]
set y_first [expr {[$core yMin] + $spare_pitch / 2}]
for {set y $y_first} {$y < [$core yMax]} {incr y $spare_pitch} {
  for {set x $x_first} {$x < [$core xMax]} {incr x $spare_pitch} {
    if {![in_logic $x $y]} continue
    foreach register $registers {
      if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $spare_reach} {
        lappend groups [list $x $y]
        break
      }
    }
  }
}

proc nearest_group {point} {
  global groups
  set best ""
  foreach group $groups {
    set reach [expr {hypot([lindex $group 0] - [lindex $point 0], [lindex $group 1] - [lindex $point 1])}]
    if {$best eq "" || $reach < $best} { set best $reach }
  }
  return $best
}

set grid_groups [llength $groups]
foreach register $registers {
  if {[nearest_group $register] > $spare_reach} { lappend groups $register }
}
puts "ECO: [llength $groups] spare groups, $grid_groups on the grid and [expr {[llength $groups] - $grid_groups}] added for reach"

# Build each group: a tie cell holding every input low, the gates and a flop on the nearest isp_clk leaf
set group_number 0
foreach group $groups {
  incr group_number
  lassign $group x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group_number}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group_number}_low"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  dict for {kind master_name} $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group_number}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      $iterm connect $tie_net
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    log_change spare [$inst getName] added "" [[$inst getMaster] getName] "spare group $group_number"
  }
  set flop [$block findInst "spare_${group_number}_flop"]
  $flop setDoNotTouch 0
  set leaf [nearest_driven $flop [lmap net $leaves { $net getName }]]
  [$flop findITerm CLK] connect $leaf
  lappend touched [$leaf getName]
}
puts "ECO: [expr {$group_number * ([dict size $spare_masters] + 1)}] spare cells placed"
