# Clock tree setup

# Price clock wires as M5, where the tree is routed, rather than by the platform's signal estimate
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the tree, so that it is balanced for the registers alone. post_cts.tcl then
# hangs each gate on the register tree beside its macro. Each macro's clock pin is driven by its own gate.
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "Clock tree: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  dict set ::sram_gates [$inst getName] [list [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "Clock tree: [dict size $::sram_gates] SRAM clock gates taken off the tree"

# Build the isp_clk trunk from the pin north to the middle band, where the tree branches out. A strong buffer
# at the pin drives the trunk wire, and the tree builder keeps both buffers, which are not to be touched.
set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set port_net [[$block findBTerm isp_clk] getNet]
set pin_box [[$block findBTerm isp_clk] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [list [$core yMin] [expr {[$core yMin] + [ord::microns_to_dbu $::env(CLOCK_TRUNK_Y)]}]]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set net $port_net
foreach name {clkbuf_trunk_south clkbuf_trunk_north} y $trunk_y {
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set trunk_net [odb::dbNet_create $block "${name}_net"]
  $trunk_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk_net
  $buffer setLocation $trunk_x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set net $trunk_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
detailed_placement
puts "Clock tree: isp_clk trunk of two buffers to the middle band, [llength $loads] loads moved to its end"
