# Checks of a placed layout

set layout $::env(LAYOUT)
set sdc_file $::env(SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Print the first few items of a long list
proc sample {items} {
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return $shown
}

# Read the slow corner libraries of the flow's Vt flavors and the macros
set vt_list [expr {[info exists ::env(VT)] ? $::env(VT) : {RVT LVT}}]
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

# Read the layout, from a database or from a DEF with the kit's LEF files
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "check_placed: $layout with $sdc_file, [llength [$block getInsts]] instances"

# Read the constraints, keeping every message they raise
# A pattern that matches nothing is only a warning to the timer, so the text is searched for one.
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "the SDC stopped with an error: $message"
}
set sdc_warnings {}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error|not found|no objects matched} $line]} {
    lappend sdc_warnings [string trim $line]
  }
}
if {[llength $sdc_warnings] > 0} {
  fail "reading the SDC gave [llength $sdc_warnings] warnings: [sample $sdc_warnings]"
} else {
  puts "  SDC read without warnings"
}

# Find unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_log [utl::teeStringEnd]
set setup_warnings {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend setup_warnings [string trim $line]
  }
}
if {[llength $setup_warnings] > 0} {
  fail "check_setup: [sample $setup_warnings]"
} else {
  puts "  every endpoint is constrained and every register is clocked"
}

# Macro grid
# Macros sit a whole number of sites from the core origin, and a whole number of M4 pitches above the die
# origin, so that their M4 pins line up with the M4 tracks.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "  [llength $macros] macros, site width $site_width, M4 pitch $m4_pitch, manufacturing grid $grid (database units)"

# Check each macro's status, orientation, extent and grid
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY MX R180}} {
    fail "macro $name has orientation $orientation, which turns its pin edge"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name at ([$box xMin], [$box yMin]) to ([$box xMax], [$box yMax]) leaves the core"
  }
  set x_offset [expr {[$box xMin] - [$core xMin]}]
  if {$x_offset % $site_width != 0 || [$box yMin] % $m4_pitch != 0 || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name at ([$box xMin], [$box yMin]) is off the placement grid"
  }
}

# Check that no macro overlaps another macro or a cell
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach entry $macro_boxes {
    lassign $entry macro_name mx0 my0 mx1 my1
    if {$macro_name ne $name && $x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
      lappend overlaps "$name on $macro_name"
    }
  }
}
if {[llength $overlaps] > 0} {
  fail "[llength $overlaps] overlaps with macros: [sample $overlaps]"
} else {
  puts "  macros are legal"
}

# Check that every supply pin is on a supply net of its own kind
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fail "[llength $unconnected] of $supply_pins supply pins are not on a supply net: [sample $unconnected]"
} else {
  puts "  all $supply_pins supply pins are on supply nets"
}

if {[llength $failures] > 0} {
  puts "check_placed: FAILED ([llength $failures] checks)"
  exit 1
}
puts "check_placed: passed"
