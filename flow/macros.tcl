# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set m4_pitch 0.048
set channel $::env(MACRO_CHANNEL)

# Keep the backs of neighbouring pairs 0.2 um apart, because their M4 obstructions break the M4 spacing rule
# when the pairs only round apart on the site grid (20 nm)
set back_gap 0.2

# Round a position up to the site grid, or down to the M4 track grid
proc on_sites {x} {
  expr {ceil($x / 0.054 - 1e-6) * 0.054}
}
proc on_tracks {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# Collect the macros by master, in the order of their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Place one macro and fix it
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# Line buffers: two tiers of three pairs, each pair one line with its halves facing across a channel
set line_macros [macros_of fakeram_256x128]
set line_master [[ord::get_db] findMaster fakeram_256x128]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]
set tier_y [list [on_tracks $core_y0] [on_tracks [expr {$core_y1 - $line_height}]]]
set array_x0 [on_sites [expr {$core_x0 + $::env(MACRO_ARRAY_X)}]]

foreach tier {0 1} {
  set x $array_x0
  foreach pair {0 1 2} {
    set index [expr {2 * (3 * $tier + $pair)}]
    put_macro [lindex $line_macros $index] $x [lindex $tier_y $tier] MY
    set x [on_sites [expr {$x + $line_width + $channel}]]
    put_macro [lindex $line_macros [expr {$index + 1}]] $x [lindex $tier_y $tier] R0
    set x [on_sites [expr {$x + $line_width + $back_gap}]]
  }
}

# Grid pair: both grid macros face one channel at the south edge, east of the window gap
set grid_macros [macros_of fakeram7_256x256]
set grid_master [[ord::get_db] findMaster fakeram7_256x256]
set grid_width [ord::dbu_to_microns [$grid_master getWidth]]
set grid_x0 [on_sites [expr {$core_x0 + $::env(MACRO_GRID_X)}]]
put_macro [lindex $grid_macros 0] $grid_x0 [lindex $tier_y 0] MY
put_macro [lindex $grid_macros 1] [on_sites [expr {$grid_x0 + $grid_width + $channel}]] [lindex $tier_y 0] R0
