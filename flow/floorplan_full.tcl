# Floorplan of the full-rate derivative: the base's, with a guide for the correction unit
#
# At four lanes the correction unit grows from about 14,600 to 22,600 cells, so it starts from the datapath
# regions of the base's floorplan at the frozen outline (Bronzewing-XTC physical design, section Floorplan) as an
# inclusive guide: south of the keep-out, west of it, and above the window. Other cells may still use the guide's
# area. FULL_DATAPATH_GUIDE = 0 leaves the unit free.

source $::env(FLOW_DIR)/floorplan.tcl

if {$::env(FULL_DATAPATH_GUIDE)} {
  set guide [odb::dbRegion_create $block correction_datapath]
  $guide setRegionType INCLUSIVE
  # Boxes in um from the core origin: x0 y0 x1 y1
  foreach box {
    {200.0 104.0 270.0 133.7}
    {200.0 133.7 256.8 200.61}
    {181.0 136.0 200.0 200.61}
  } {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $guide \
      [ord::microns_to_dbu [expr {$core_x0 + $x0}]] [ord::microns_to_dbu [expr {$core_y0 + $y0}]] \
      [ord::microns_to_dbu [expr {$core_x0 + $x1}]] [ord::microns_to_dbu [expr {$core_y0 + $y1}]]
  }
  set guide_group [odb::dbGroup_create $guide correction_datapath]
  foreach inst [$block getInsts] {
    if {[regexp {^u_correct[./]} [$inst getName]]} { $guide_group addInst $inst }
  }
  puts "Floorplan: [llength [$guide_group getInsts]] instances of the correction unit guided to the datapath regions"
}
