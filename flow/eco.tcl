# Kit update ECO

set project $::env(PROJECT_DIR)
set kit $::env(KIT_DIR)
set out $::env(ECO_DIR)
file mkdir $out
source $project/flow/eco_replace.tcl
source $project/flow/eco_decompositions.tcl

# Margins and routing layers of the flow
set config [read [open $project/flow/config.mk]]
regexp -line {^export SETUP_SLACK_MARGIN = (\S+)} $config -> setup_margin
regexp -line {^export HOLD_SLACK_MARGIN = (\S+)} $config -> hold_margin
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  regexp -line "^export $name = (\\S+)" $config -> ::env($name)
}

# Read both corners of the updated kit. The SRAM views are typical only and serve both.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $kit/lib/NLDM/fakeram7_256x256.lib
}

# Open the base routed database and add the low-Vt cells, which the base does not use
read_db $::env(BASE_DB)
read_lef -library $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $project/flow/layout.sdc
set ::env(PLATFORM_DIR) $kit
source $::env(KIT_LAYER_RC)
source $project/flow/global_route.tcl

# Keep repair off the banned masters and off the cells that the flow leaves out
set banned [read_banned $kit/banned_cells.txt]
set dont_use [concat $::env(DONT_USE_CELLS) $banned]
foreach pattern $dont_use {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} { set_dont_use $cells }
}
puts "ECO: [llength $banned] banned masters, margins $setup_margin ps setup and $hold_margin ps hold"
prove_replacements

# Extract the routed wires with the updated rules and hand them to the timer
proc extract {name} {
  global kit out
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

# Print setup and hold WNS and TNS of each corner
proc report_corners {title} {
  global corners
  puts "ECO timing, $title"
  puts [format "  %-6s %12s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach min_max {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
    }
    puts [format "  %-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner {*}$values]
  }
}

# Return the endpoint and slack of the first path of a report_checks call, in ps
proc worst_path {args} {
  with_output_to_variable text {report_checks {*}$args -format end -group_path_count 1 -endpoint_path_count 1 -digits 2}
  set best {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      if {$best eq "" || $slack < [lindex $best 1]} { set best [list $pin $slack] }
    }
  }
  return $best
}

# Collect the slack of every endpoint below a bound, in ps
proc endpoint_slacks {min_max corner bound} {
  with_output_to_variable text {report_checks -path_delay $min_max -scenes $corner -slack_max $bound \
    -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2}
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
  }
  return $slacks
}

# Base timing at the raised capacitance, with the banned instances still in place and untimed,
# since the updated kit has no view of them
set banned_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} { lappend banned_instances $inst }
}
extract base
report_corners "base at the raised capacitance ([llength $banned_instances] banned instances untimed)"

# Round 1: replace the banned instances
remove_fillers
remember_placement
global_route -start_incremental
set touched [replace_banned_instances $banned_instances]

# Legalize the new and changed cells, then take the wires off every net on them and route again
proc legalize_and_route {touched_nets} {
  set nets [concat $touched_nets [legalize_changed]]
  set destroyed 0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires taken off $destroyed nets"
  global_route -end_incremental
  detailed_route
}

legalize_and_route $touched
extract replaced
report_corners "banned instances replaced, before repair"

# Round 2: repair at the raised capacitance
global_route -start_incremental
set touched {}

# Note the masters and the endpoints near the margins before each repair
proc snapshot {} {
  global block
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  return ""
}

# Log what one repair changed, each cell with the worst endpoint through it
proc log_repair {step before slacks min_max corner cause} {
  global block
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
    set change added
    set old ""
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      regexp {^(.*)_ASAP7_75t_} $old -> old_stem
      regexp {^(.*)_ASAP7_75t_} $master -> new_stem
      set change [expr {$old_stem eq $new_stem ? "vt_swap" : "resized"}]
    }
    set endpoint ""
    set slack_before ""
    set pin [output_pin $inst]
    if {$min_max ne "" && $pin ne ""} {
      set worst [worst_path -path_delay $min_max -scenes $corner -through [get_pins $pin]]
      if {$worst ne ""} {
        set endpoint [lindex $worst 0]
        set slack_before [expr {[dict exists $slacks $endpoint] ? [dict get $slacks $endpoint] : "above bound"}]
      }
    }
    set text $cause
    if {$min_max eq ""} {
      set net [expr {$pin ne "" ? [[[$inst getFirstOutput] getNet] getName] : ""}]
      set text "$cause on net $net"
    }
    log_change $step $name $change $old $master $text $endpoint $slack_before
    incr changed
  }
  puts "ECO: $step changed $changed cells"
}

# Slew, capacitance and fanout
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "ECO: limit violations before repair\n$electrical"
set before [snapshot]
repair_design
log_repair repair_design $before {} "" "" "slew, capacitance or fanout repair"

# Setup at the slow corner, then hold at the fast one
set before [snapshot]
set slacks [endpoint_slacks max SS [expr {$setup_margin + 40}]]
repair_timing -setup -setup_margin $setup_margin
log_repair repair_setup $before $slacks max SS "setup repair at SS"

set before [snapshot]
set slacks [endpoint_slacks min FF [expr {$hold_margin + 30}]]
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
log_repair repair_hold $before $slacks min FF "hold repair at FF"

# Gather the nets of every cell that repair changed, then legalize and route
foreach row $log_rows {
  set inst [$block findInst [lindex $row 1]]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
  }
}
legalize_and_route $touched

# Fill and supplies
set fillers {}
foreach vt {R L} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement

# Final timing on the extracted ECO
extract eco
report_corners "after the ECO"

# Write the log with each endpoint's slack after the ECO
set rows {}
foreach row $log_rows {
  lassign $row step name change old new cause endpoint slack_before
  set slack_after ""
  if {$endpoint ne ""} {
    set min_max [expr {$step eq "repair_hold" ? "min" : "max"}]
    set corner [expr {$step eq "repair_hold" ? "FF" : "SS"}]
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} { set target [get_ports $endpoint] }
    set worst [worst_path -path_delay $min_max -scenes $corner -to $target]
    if {$worst ne ""} { set slack_after [lindex $worst 1] }
  }
  lappend rows [list $step $name $change $old $new $cause $endpoint $slack_before $slack_after]
}
write_change_log $out/eco_log.csv $rows
puts "ECO: [llength $log_rows] changes logged in $out/eco_log.csv"

# Database, DEF, netlist and constraints
write_db $out/eco.odb
write_def $out/eco.def
set physical {}
foreach master [concat $fillers TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L] {
  if {[$db findMaster $master] ne "NULL"} { lappend physical $master }
}
write_verilog -remove_cells $physical $out/eco.v
write_sdc -no_timestamp $out/eco.sdc
