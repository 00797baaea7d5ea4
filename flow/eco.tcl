# Kit update ECO

set project $::env(PROJECT_DIR)
set kit $::env(KIT_DIR)
set out $::env(ECO_DIR)
file mkdir $out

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
set banned {}
foreach line [split [read [open $kit/banned_cells.txt]] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend banned $line }
}
set dont_use [concat $::env(DONT_USE_CELLS) $banned]
foreach pattern $dont_use {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} { set_dont_use $cells }
}
puts "ECO: [llength $banned] banned masters, margins $setup_margin ps setup and $hold_margin ps hold"

# Change log
set log_rows {}
proc log_change {step instance change before after cause {endpoint ""} {slack_before ""}} {
  global log_rows
  lappend log_rows [list $step $instance $change $before $after $cause $endpoint $slack_before]
}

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

# Evaluate a Liberty function for one set of input values, given as name and value pairs
proc liberty_value {function pairs} {
  array set values $pairs
  set expression [string map {* && + || ' ""} $function]
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$values(&)}]
  expr "$expression ? 1 : 0"
}

# Return the input names and the output function of a cell from the updated kit's views
proc kit_cell {master_name} {
  set cell [lindex [get_lib_cells */$master_name] 0]
  set inputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input { lappend inputs [get_property $pin name] }
      output { set function [get_property $pin function] }
    }
  }
  list [lsort $inputs] $function
}

# Return the same for a banned cell, which the updated kit no longer describes, from the installed kit's
# slow Liberty file that holds it
proc installed_cell {master_name} {
  regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  foreach path [lsort [glob $::env(INSTALLED_LIB_DIR)/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    set start [string first "cell ($master_name)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set inputs {}
    foreach {match pin} [regexp -all -inline {\n\s*pin \((\w+)\)} $body] {
      set at [string first $match $body]
      set section [string range $body $at [expr {$at + 400}]]
      if {[regexp {direction : input} $section]} { lappend inputs $pin }
      if {[regexp {direction : output;\s*function : "([^"]+)"} $section -> function]} {}
    }
    return [list [lsort $inputs] $function]
  }
  error "ECO: $master_name is in no installed Liberty file"
}

# Compare a banned cell's function with the replacement's over every input combination. The replacement
# is one cell, or a cell whose output feeds an inverter (invert 1).
proc same_function {banned_master master invert} {
  lassign [installed_cell $banned_master] inputs reference
  lassign [kit_cell $master] candidate_inputs candidate
  if {$inputs ne $candidate_inputs} { return 0 }
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    foreach name $inputs bit [split [format %0${count}b $row] ""] { lappend values $name $bit }
    set expected [liberty_value $reference $values]
    set got [liberty_value $candidate $values]
    if {$invert} { set got [expr {!$got}] }
    if {$expected != $got} { return 0 }
  }
  return 1
}

# Find the allowed replacement of a banned master: a cell of the same function and pins in the same
# flavour, then in another, or else the non-inverting twin of the gate followed by an inverter
proc replacement_of {banned_master} {
  global db banned
  regexp {^(.*)_ASAP7_75t_(\w+)$} $banned_master -> stem flavour
  set allowed {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name in $banned || ![regexp {_ASAP7_75t_} $name]} continue
      if {[llength [get_lib_cells -quiet */$name]] == 0} continue
      lappend allowed [list $name [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
  set allowed [lsort -integer -index 1 $allowed]
  foreach preferred [list $flavour {}] {
    foreach entry $allowed {
      set name [lindex $entry 0]
      if {$preferred ne "" && ![string match *_$preferred $name]} continue
      regexp {^(.*?)(x[0-9p]+f?)?_ASAP7_75t_} $name -> family
      regexp {^(.*?)(x[0-9p]+f?)?_ASAP7_75t_} $banned_master -> banned_family
      if {$family ne $banned_family} continue
      if {[same_function $banned_master $name 0]} { return [list $name] }
    }
  }
  if {[regexp {^(AO|OA)I(\d+)} $stem -> kind groups]} {
    set inverter INVx1_ASAP7_75t_$flavour
    foreach entry $allowed {
      set name [lindex $entry 0]
      if {![regexp "^${kind}${groups}x\[0-9p\]+_ASAP7_75t_$flavour\$" $name]} continue
      if {[same_function $banned_master $name 1]} { return [list $name $inverter] }
    }
  }
  error "ECO: no allowed replacement of the same function for $banned_master"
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
set status {}
set origin {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set origin [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set touched {}
set replaced 0
foreach inst $banned_instances {
  set name [$inst getName]
  set banned_master [[$inst getMaster] getName]
  set choice [replacement_of $banned_master]
  lassign [$inst getLocation] x y
  if {[llength $choice] == 1} {
    $inst swapMaster [$db findMaster [lindex $choice 0]]
    log_change replace $name swapped $banned_master [lindex $choice 0] "banned master $banned_master"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { lappend touched [$iterm getNet] }
    }
  } else {
    lassign $choice gate_master inverter_master
    incr replaced
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "eco_banned_${replaced}_gate"]
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] "eco_banned_${replaced}_invert"]
    set middle [odb::dbNet_create $block "eco_banned_${replaced}_net"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        [$inverter findITerm Y] connect $net
      } else {
        [$gate findITerm $pin] connect $net
      }
      lappend touched $net
    }
    [$gate findITerm Y] connect $middle
    [$inverter findITerm A] connect $middle
    lappend touched $middle
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    foreach new [list $gate $inverter] offset [list 0 [[$db findMaster $gate_master] getWidth]] {
      $new setLocation [expr {$x + $offset}] $y
      $new setPlacementStatus PLACED
      if {$group ne "NULL"} { $group addInst $new }
    }
    set cause "banned master $banned_master, replaced by $gate_master and $inverter_master"
    log_change replace $name removed $banned_master "" $cause
    log_change replace [$gate getName] added "" $gate_master $cause
    log_change replace [$inverter getName] added "" $inverter_master $cause
  }
  puts "ECO: $name ($banned_master) replaced by [join $choice { into }]"
}
puts "ECO: [llength $banned_instances] banned instances replaced, function checked over every input combination"

# Legalize only the new and changed cells, route them and time the result
proc legalize_and_route {touched_nets} {
  global block status origin log_rows
  set free {}
  foreach row $log_rows { dict set free [lindex $row 1] 1 }
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    } else {
      $inst setPlacementStatus PLACED
      dict set status $name PLACED
    }
  }
  check_placement

  # Record the cells that legalization moved, and take the wires off every net on a changed cell
  set nets $touched_nets
  foreach name [dict keys $free] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[dict exists $origin $name] && [dict get $origin $name] ne [$inst getLocation]} {
      lassign [dict get $origin $name] x0 y0
      lassign [$inst getLocation] x1 y1
      log_change legalize $name moved "" "" \
        [format "legalized from (%.3f, %.3f) to (%.3f, %.3f)" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
          [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      dict set origin $name [$inst getLocation]
    }
    if {![dict exists $origin $name]} { dict set origin $name [$inst getLocation] }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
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
set file [open $out/eco_log.csv w]
puts $file "# Generated by flow/eco.tcl: each change of the ECO with its cause"
puts $file "step,instance,change,master_before,master_after,cause,endpoint,slack_before_ps,slack_after_ps"
foreach row $log_rows {
  lassign $row step name change old new cause endpoint slack_before
  set slack_after ""
  if {$endpoint ne ""} {
    set min_max [expr {$step eq "repair_hold" ? "min" : "max"}]
    set corner [expr {$step eq "repair_hold" ? "FF" : "SS"}]
    set worst [worst_path -path_delay $min_max -scenes $corner -to [get_pins $endpoint]]
    if {$worst ne ""} { set slack_after [lindex $worst 1] }
  }
  set fields [lmap field [list $step $name $change $old $new $cause $endpoint $slack_before $slack_after] {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }]
  puts $file [join $fields ,]
}
close $file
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
