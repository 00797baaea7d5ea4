# Floorplan of the faster speed grade: the compact derivative's, with the remosaic port's cells beside its pins

source $::env(FLOW_DIR)/floorplan.tcl

# At 1.25 GHz out_ready has 323 ps from its pin to the output stage's registers and clock gates, and global
# placement put that cone 35 to 75 um south of the pin (speed grade trial). Keep the cone and the registers
# that drive the port in a band beside the remosaic pins, clear of the edge, where the port buffers go.
set out_cone [get_fanout -from [get_ports out_ready] -flat -only_cells]
set port_registers [get_fanin -to [get_ports {out_valid out_data[*]}] -flat -only_cells -startpoints_only]
set port_cells [lsort -unique [lmap cell [concat $out_cone $port_registers] {get_full_name $cell}]]
lassign $::env(OUT_PORT_BAND) band_width band_gap
set band [odb::dbRegion_create $block out_port_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band \
  [ord::microns_to_dbu [expr {$core_x1 - $band_gap - $band_width}]] \
  [ord::microns_to_dbu [expr {$core_y0 + $::env(PINS_OUT_FROM) - 4.0}]] \
  [ord::microns_to_dbu [expr {$core_x1 - $band_gap}]] \
  [ord::microns_to_dbu [expr {$keepout_y0 - 1.08}]]
set band_group [odb::dbGroup_create $band out_port_band]
foreach name $port_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $band_group addInst $inst }
}
puts "Floorplan: [llength [$band_group getInsts]] instances of the out_ready cone and the port registers kept beside the remosaic pins"
