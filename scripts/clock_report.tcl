# Clock skew and insertion delay

set corners {SS TT FF}
if {[info exists ::env(CLOCK_CORNERS)] && $::env(CLOCK_CORNERS) ne ""} {
  set corners $::env(CLOCK_CORNERS)
}
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read each corner's libraries of every Vt; the SRAM views are typical only and serve every corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
  read_liberty -corner $corner $library_dir/fakeram7_256x256.lib
}

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# Return the early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
  list $early $late
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Sort the clock pins of each clock into registers and macros
set scenes [lmap scene [sta::scenes] {$scene name}]
set figures {}
set missing 0
puts [format "%-8s %-6s %-9s %6s %8s %8s %8s %7s" Clock Corner Sinks Count Min Mean Max Spread]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers {}
  set macros {}
  set apart {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    # Registers that CLOCK_APART names (spare flops, which no function uses) are listed on a row of their own
    if {[info exists ::env(CLOCK_APART)] && [string match $::env(CLOCK_APART) [get_full_name [$pin instance]]]} {
      lappend apart $pin
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }

  # Report the late arrival at every corner, and the macros against the registers' mean
  foreach corner $scenes {
    set range(macros) none
    foreach kind {registers macros apart} {
      set late {}
      foreach pin [set $kind] {
        set times [rise_arrival $pin $clock $corner]
        if {[llength $times] == 2} {
          lappend late [lindex $times 1]
        } else {
          puts "Error: no arrival of $clock at [get_full_name $pin] at $corner"
          incr missing
        }
      }
      if {![llength $late]} continue
      lassign [summary $late] low mean high
      set range($kind) [format "%.1f to %.1f" $low $high]
      if {$kind eq "registers"} {
        set register_mean $mean
        set skew [expr {$high - $low}]
      }
      puts [format "%-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %7.1f" $clock $corner $kind [llength $late] \
        $low $mean $high [expr {$high - $low}]]
      if {$kind eq "macros"} {
        puts [format "%-8s %-6s %-9s %6s %8.1f %8s %8.1f   from the register mean" $clock $corner "" "" \
          [expr {$low - $register_mean}] "" [expr {$high - $register_mean}]]
      }
    }
    if {![llength $registers]} {
      puts "Error: $clock reaches no register"
      incr missing
      continue
    }
    lappend figures [format "%-8s %-6s %-19s %-19s %5.1f" $clock $corner $range(registers) $range(macros) $skew]
  }
}

# Print one line a clock and corner: insertion delay at the registers and macros, and the registers' skew
puts ""
puts [format "figures: %-8s %-6s %-19s %-19s %s" Clock Corner "Registers (ps)" "Macros (ps)" "Skew (ps)"]
foreach line $figures {
  puts "figures: $line"
}
puts ""

# Skew between launching and capturing registers, with derates and reconvergence pessimism removed
foreach corner $scenes {
  puts "Setup skew at $corner"
  report_clock_skew -scenes $corner -digits 1
  puts "Hold skew at $corner"
  report_clock_skew -hold -scenes $corner -digits 1
}

if {$missing} {
  puts "Error: $missing clock pins without an arrival"
  exit 1
}
