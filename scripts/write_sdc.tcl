# Self-contained constraints of one mode

source $::env(PROJECT_DIR)/scripts/corner_libraries.tcl
read_db $::env(LAYOUT_DB)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1

namespace eval handoff {
  variable emitted {}
  variable arrival
  variable tracked {
    create_clock set_clock_uncertainty set_clock_latency set_propagated_clock set_case_analysis
    set_timing_derate set_driving_cell set_load set_input_transition set_max_transition set_max_fanout
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing
  }
}

# Write a port list by bus where every bit of the bus is in it
proc handoff::ports_text {ports} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set inputs [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
  set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
  if {$names eq $inputs} { return {[all_inputs]} }
  if {$names eq $outputs} { return {[all_outputs]} }
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict incr buses $base }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $buses $base] == [llength [get_ports "$base\[*\]"]]} {
      if {"$base\[*\]" ni $words} { lappend words "$base\[*\]" }
    } else {
      lappend words $name
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# Write an argument as text, objects by name
proc handoff::text {value} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> kind]} {
    switch $kind {
      Port { return [ports_text $value] }
      Clock {
        return "\[get_clocks {[join [lsort [lmap clock $value {get_name $clock}]]]}\]"
      }
      LibertyCell { return "\[get_lib_cells {[join [lsort [lmap cell $value {get_full_name $cell}]]]}\]" }
      Pin { return "\[get_pins {[join [lsort -dictionary [lmap pin $value {get_full_name $pin}]]]}\]" }
      default { error "no text for a $kind object" }
    }
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format_number $value]
  }
  if {[string match {* *} $value] || $value eq ""} { return "{$value}" }
  return $value
}

proc handoff::format_number {value} {
  set text [format %.4f $value]
  regsub {\.?0+$} $text {} text
  return $text
}

# Early and late clock arrival at a reference pin
proc handoff::reference_arrival {pin clock} {
  variable arrival
  if {![info exists arrival($clock)]} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set arrival($clock) [list [format %.1f $early] [format %.1f $late] [get_full_name $pin]]
  }
  return $arrival($clock)
}

# Replace a reference pin by its clock arrival, taking the side that sign-off takes for the check. Inputs
# launch from the late arrival for setup and the early one for hold, which is exact. Outputs are captured
# at the early arrival for setup and the late one for hold, which leaves out the common-path credit that
# a launching register shares with the reference pin, so the written output budgets are slightly tighter.
proc handoff::resolve {command words} {
  variable output_shift
  if {$command ni {set_input_delay set_output_delay}} { return $words }
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { return $words }
  set pin [lindex $words [expr {$at + 1}]]
  set words [lreplace $words $at [expr {$at + 1}]]
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} { set clock [get_name $clock] }
  lassign [reference_arrival $pin $clock] early late
  set setup [expr {"-min" ni $words}]

  # The delay is the first word that is neither an option nor the clock's name
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-clock"} { incr index; continue }
    if {[string match -* $word]} continue
    break
  }
  if {$command eq "set_input_delay"} {
    set shift [expr {$setup ? $late : $early}]
  } else {
    set shift [expr {$setup ? -$early : -$late}]
    if {$setup} {
      foreach port [lindex $words end] { set output_shift([get_full_name $port]) $shift }
    }
  }
  lreplace $words $index $index [format_number [expr {[lindex $words $index] + $shift}]]
}

# A bound that ignores clock latency reads an output budget without the clock arrival. Bound the paths
# to outputs with budgets again, each less the arrival, so that they keep the budget that sign-off reads.
proc handoff::latency_free_outputs {command words} {
  variable output_shift
  if {$command ne "set_max_delay" || "-ignore_clock_latency" ni $words} return
  set from [lindex $words [expr {[lsearch -exact $words -from] + 1}]]
  set bound [lindex $words 0]
  set targets [all_outputs]
  if {"-to" in $words} {
    set targets [lindex $words [expr {[lsearch -exact $words -to] + 1}]]
  }
  set outputs [lmap port $targets {
    expr {[info exists output_shift([get_full_name $port])] ? $port : [continue]}
  }]
  if {![llength $outputs]} return
  set ends [find_timing_paths -from $from -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} return
  set by_shift {}
  foreach end $ends {
    set port [get_full_name [$end pin]]
    dict lappend by_shift $output_shift($port) [get_ports $port]
  }
  lappend handoff::emitted "# Bound the paths to [join [lsort [lmap end $ends {get_full_name [$end pin]}]] {, }] once more, each less the clock arrival of its output budget."
  dict for {shift ports} [lsort -stride 2 -real -index 0 $by_shift] {
    lappend handoff::emitted [join [list set_max_delay [format_number [expr {$bound + $shift}]] -ignore_clock_latency \
      -from [text $from] -to [text [concat {*}$ports]]]]
  }
}

# Run each tracked command and keep its resolved text
foreach command $handoff::tracked {
  rename ::$command ""
  proc ::$command {args} [format {
    set words [handoff::resolve %1$s $args]
    lappend handoff::emitted [join [concat %1$s [lmap word $words {handoff::text $word}]]]
    uplevel 1 [list ::sta::%1$s {*}$args]
    handoff::latency_free_outputs %1$s $args
  } $command]
}

# Read the mode's file command by command, keeping the comments that lead a tracked command
set source_file [open $::env(MODE_SDC)]
set lines [split [read $source_file] \n]
close $source_file
set body {}
set comments {}
set command ""
foreach line [lrange $lines 1 end] {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      set comments {}
      if {[llength $body] && [lindex $body end] ne ""} { lappend body "" }
      continue
    }
    if {[string match "#*" [string trim $line]]} {
      lappend comments $line
      continue
    }
  }
  append command $line \n
  if {![info complete $command]} continue
  set handoff::emitted {}
  if {[regexp {^\s*set\s+(::sta_\w+)\s} $command]} { lappend handoff::emitted [string trim $command] }
  uplevel #0 $command
  set command ""
  if {[llength $handoff::emitted]} {
    lappend body {*}$comments {*}$handoff::emitted
    set comments {}
  }
}
while {[llength $body] && [lindex $body end] eq ""} { set body [lrange $body 0 end-1] }

# Header with the figures the budgets rest on
set header [list \
  "# $::env(HANDOFF_TITLE)" \
  "" \
  "# Every port budget counts from the clock port. The block's own budgets count from the clock arrival" \
  "# at a register near the mean of its clock, so each is shifted by that register's arrival in the routed" \
  "# layout at $::env(CORNER), early and late (ps):"]
foreach clock [lsort [array names handoff::arrival]] {
  lassign $handoff::arrival($clock) early late pin
  lappend header [format "#   %-8s %7s %7s  %s" $clock $early $late $pin]
}
lappend header ""

set output [open $::env(HANDOFF_SDC) w]
puts $output [join [concat $header $body] \n]
close $output
puts "Constraints of $::env(MODE_SDC) written to $::env(HANDOFF_SDC) at $::env(CORNER)"

# Port paths as sign-off times them, to compare with a session that reads the written file
report_checks -path_delay max -from [all_inputs] -group_path_count 4 -format end -digits 1
report_checks -path_delay max -to [all_outputs] -group_path_count 4 -format end -digits 1
report_checks -path_delay min -from [all_inputs] -group_path_count 4 -format end -digits 1
report_checks -path_delay min -to [all_outputs] -group_path_count 4 -format end -digits 1
