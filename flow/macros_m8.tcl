# Macro placement of the eight-macro derivative

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set line_channel $::env(LINE_CHANNEL)
set back_gap 0.2

proc on_sites {x} {
  expr {ceil($x / 0.054 - 1e-6) * 0.054}
}
proc on_tracks {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# Find the macros by instance, since line and grid macros share one master
set line_macros {}
set grid_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match u_line_buffers* [$inst getName]]} {
    lappend line_macros [$inst getName]
  } else {
    lappend grid_macros [$inst getName]
  }
}
set line_macros [lsort -dictionary $line_macros]
set grid_macros [lsort -dictionary $grid_macros]
if {[llength $line_macros] != 6 || [llength $grid_macros] != 2} {
  error "macros_m8: found [llength $line_macros] line and [llength $grid_macros] grid macros, not 6 and 2"
}

set master [[$block findInst [lindex $line_macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set tier_y [list [on_tracks $core_y0] [on_tracks [expr {$core_y1 - $macro_height}]]]
set array_x0 [on_sites [expr {$core_x0 + $::env(MACRO_ARRAY_X)}]]

# Line buffers 0 to 2 in the south tier and 3 to 5 in the north, each tier facing, facing, then back to back
foreach tier {0 1} {
  set y [lindex $tier_y $tier]
  set first [expr {3 * $tier}]
  set x $array_x0
  put_macro [lindex $line_macros $first] $x $y MY
  set x [on_sites [expr {$x + $macro_width + $line_channel}]]
  put_macro [lindex $line_macros [expr {$first + 1}]] $x $y R0
  set x [on_sites [expr {$x + $macro_width + $back_gap}]]
  put_macro [lindex $line_macros [expr {$first + 2}]] $x $y MY
}

# Grid pair: as at the full-rate derivative, facing one channel at the south edge
set grid_x0 [on_sites [expr {$core_x0 + $::env(MACRO_GRID_X)}]]
put_macro [lindex $grid_macros 0] $grid_x0 [lindex $tier_y 0] MY
put_macro [lindex $grid_macros 1] [on_sites [expr {$grid_x0 + $macro_width + $channel}]] [lindex $tier_y 0] R0
