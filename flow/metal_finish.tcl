# Metal-only ECO: database, netlist and constraints of the spliced layout

set kit $::env(KIT_DIR)
set out $::env(ECO_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram_256x128 fakeram7_256x256} {
  read_lef $kit/lef/$lef.lef
}
read_def $out/metal_eco.def
set db [ord::get_db]

# Count the spare cells now in use and the nets that connect them
set used 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr used }
  }
}
puts "metal-finish: $used spare cells drive a net"

write_db $out/metal_eco.odb
set physical {}
foreach master [$db getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} { lappend physical [$cell getName] }
  }
}
write_verilog -remove_cells $physical $out/metal_eco.v
