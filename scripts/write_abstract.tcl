# Abstract of the routed block

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Write the stock abstract: pins, supply straps and every used layer closed over the die
set stock $::env(HANDOFF_LEF).stock
write_abstract_lef -bloat_occupied_layers $stock
set input [open $stock]
set text [read $input]
close $input
file delete $stock

# Find the die less the keep-out, as rectangles in microns
lassign $::env(KEEPOUT_AREA) keep_x0 keep_y0 keep_x1 keep_y1
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set open_rects {}
if {$keep_y0 > $die_y0} { lappend open_rects [list $die_x0 $die_y0 $die_x1 $keep_y0] }
if {$keep_y1 < $die_y1} { lappend open_rects [list $die_x0 $keep_y1 $die_x1 $die_y1] }
if {$keep_x0 > $die_x0} { lappend open_rects [list $die_x0 $keep_y0 $keep_x0 $keep_y1] }
if {$keep_x1 < $die_x1} { lappend open_rects [list $keep_x1 $keep_y0 $die_x1 $keep_y1] }

# Rewrite the obstructions. The keep-out stays open on its layers and on the device layers, because
# the chip places its process monitor and routes its analog wires there. M8 and M9 carry only the
# supply straps, which are pins, so they get no obstruction.
set keepout_layers $::env(KEEPOUT_LAYERS)
set start [string first "  OBS\n" $text]
set stop [string first "  END\nEND $::env(DESIGN)\n" $text $start]
if {$start < 0 || $stop < 0} { error "no obstruction section in the abstract" }
set obstructions "  OBS\n"
foreach line [split [string range $text $start $stop] \n] {
  if {![regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
  if {$layer in {M8 M9}} continue
  set routing [expr {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"}]
  if {$layer in $keepout_layers || !$routing} {
    set rects $open_rects
  } else {
    set rects [list [list $die_x0 $die_y0 $die_x1 $die_y1]]
  }
  append obstructions "    LAYER $layer ;\n"
  foreach rect $rects {
    append obstructions "      RECT [join [lmap value $rect {format %.3f $value}]] ;\n"
  }
}
set text [string replace $text $start [expr {$stop - 1}] $obstructions]

set output [open $::env(HANDOFF_LEF) w]
puts -nonewline $output $text
close $output
puts "Abstract written to $::env(HANDOFF_LEF): [llength [$block getBTerms]] pins, keep-out open on $keepout_layers"
