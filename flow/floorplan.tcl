# Floorplan pins, keep-out and guide

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign $::env(KEEPOUT_AREA) keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Spread a list of ports evenly along one edge, between two positions on it
proc spread_pins {ports edge layer from to} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { set location [list $die_x0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position $die_y0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Order bus bits by index
proc ports_by_index {pattern} {
  set names [lmap port [get_ports $pattern] {get_name $port}]
  lsort -dictionary $names
}

# Receiver on the west edge. Put rx_ready and rx_valid at the south end, next to rx_rst_n, because the
# reset's asynchronous path to rx_ready has only 179 ps after the receiver's 730 ps budget.
spread_pins {rx_ready rx_valid} west M4 [expr {$core_y0 + 1.0}] [expr {$core_y0 + 3.0}]
spread_pins [ports_by_index {rx_data[*]}] west M4 [expr {$core_y0 + 4.0}] [expr {$core_y1 - 4.0}]

# Remosaic port on the east edge, below the keep-out
set out_pins [concat [ports_by_index {out_data[*]}] out_valid out_ready]
spread_pins $out_pins east M4 [expr {$core_y0 + $::env(PINS_OUT_FROM)}] [expr {$keepout_y0 - 2.0}]

# Receiver clock and reset at the west end of the south edge
lassign $::env(PINS_RX_CLOCK) from to
spread_pins {rx_clk rx_rst_n} south M5 [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]

# ISP clock and reset in the gap between the line-buffer array and the grid pair
lassign $::env(PINS_ISP_CLOCK) from to
spread_pins {isp_clk isp_rst_n} south M5 [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]
lassign $::env(PINS_TEST) from to
spread_pins {scan_en test_mode} south M5 [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]

# Scan ports, half under the west band and half under the south-east strip
set scan_west {}
set scan_east {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend scan_west "scan_in\[$index\]" "scan_out\[$index\]"
  lappend scan_east "scan_in\[[expr {$index + 8}]\]" "scan_out\[[expr {$index + 8}]\]"
}
lassign $::env(PINS_SCAN_WEST) from to
spread_pins $scan_west south M5 [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]
lassign $::env(PINS_SCAN_EAST) from to
spread_pins $scan_east south M5 [expr {$core_x0 + $from}] [expr {$core_x0 + $to}]

# Trim the rows that run into the keep-out, so that no rail is drawn there. Trim also the rows
# whose top rail lies within 1.08 um (four rows) below it: the grid ends its M5 straps 0.57 um
# short of the routing blockage, and a rail above that end reaches no strap east of the
# keep-out's west edge (22.7 mV of drop at the slow corner in the first whole sign-off run).
set keepout_dbu_x0 [ord::microns_to_dbu $keepout_x0]
set keepout_dbu_y0 [ord::microns_to_dbu [expr {$keepout_y0 - 1.08}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_dbu_y0 || [$box xMax] <= $keepout_dbu_x0} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keepout_dbu_x0 - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

# Block placement and the lower layers in the keep-out
set blockage [create_blockage -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]]
foreach layer_name $::env(KEEPOUT_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
}

# Keep the asynchronous reset path to rx_ready at the south-west corner, next to both of its pins, because it
# has only 179 ps from port to port. The path's cells are found as those between the two ports. isp_rst_n's
# receiver-side synchronizer closes the same port within the same bound, so it joins them, and its pin's long
# net is left to repair.
set from_reset [lmap cell [get_fanout -from [get_ports rx_rst_n] -flat -only_cells] {get_full_name $cell}]
set to_ready [lmap cell [get_fanin -to [get_ports rx_ready] -flat -only_cells] {get_full_name $cell}]
set corner [odb::dbRegion_create $block rx_reset_corner]
$corner setRegionType INCLUSIVE
odb::dbBox_create $corner \
  [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu [expr {$core_x0 + 15.0}]] [ord::microns_to_dbu [expr {$core_y0 + 15.0}]]
set corner_group [odb::dbGroup_create $corner rx_reset_corner]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {($name in $from_reset && $name in $to_ready) || [regexp {^u_(rx_reset|isp_reset_rx)_sync\.} $name]} {
    $corner_group addInst $inst
  }
}
puts "Floorplan: [llength [$corner_group getInsts]] instances of the rx reset path kept at the south-west corner"
