# Spare cells of the full-rate derivative: release 1.4's scheme, built into the layout after global placement
#
# Groups of ten spare cells and a tie cell lie on a grid of SPARE_PITCH um over the logic area, where a register
# is within SPARE_PLACE_REACH um, and more groups are added where a register is still out of reach. Every input is
# held low by the group's tie cell and the gates are not to be touched; the flop takes its clock from the isp_clk
# port net, so that the tree builder puts it on the register tree, and is left free as the tree builder needs.
# Detailed placement legalizes the groups beside their points.

set block [ord::get_db_block]
set db [ord::get_db]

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
  if {[$db findMaster $master_name] eq "NULL"} { error "Spares: master $master_name is not in the libraries" }
}
set spare_pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set spare_reach [ord::microns_to_dbu $::env(SPARE_PLACE_REACH)]

# The logic area: the core less the macros with a 2 um halo and the placement blockages
set core [$block getCoreArea]
set ::spare_keepouts {}
set halo [ord::microns_to_dbu 2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_in_logic {core x y} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# The functional registers' centres
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} { error "Spares: no register found" }

# Groups on the grid where registers are near, then where a register is still out of reach
set groups {}
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
  for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
    if {![spare_in_logic $core $x $y]} continue
    foreach register $registers {
      if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $spare_reach} {
        lappend groups [list $x $y]
        break
      }
    }
  }
}
set grid_groups [llength $groups]
foreach register $registers {
  set nearest ""
  foreach group $groups {
    set reach [expr {hypot([lindex $group 0] - [lindex $register 0], [lindex $group 1] - [lindex $register 1])}]
    if {$nearest eq "" || $reach < $nearest} { set nearest $reach }
  }
  if {$nearest > $spare_reach} { lappend groups $register }
}
puts "Spares: [llength $groups] spare groups, $grid_groups on the grid and [expr {[llength $groups] - $grid_groups}] added for reach"

# Each group: a tie cell holding every input low, the gates, and a flop on the isp_clk port net
set clock_net [[$block findBTerm isp_clk] getNet]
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
  }
  set flop [$block findInst "spare_${group_number}_flop"]
  $flop setDoNotTouch 0
  [$flop findITerm CLK] connect $clock_net
}
puts "Spares: [expr {$group_number * ([dict size $spare_masters] + 1)}] spare cells placed"
