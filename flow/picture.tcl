# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram7_256x256.lef
read_def $::env(LAYOUT_DEF)

# Drop the power grid and its pins in this session, since the display controls need the GUI and the grid would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  }
}
save_image -width 2400 $::env(LAYOUT_IMAGE)
