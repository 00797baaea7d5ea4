# Functional ECO: clipped-subpixel count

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

# Read both corners of the updated kit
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

# Open the kit-update ECO's routed database
read_db $::env(START_DB)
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

extract start
report_corners "kit-update ECO at the start"

# Helpers on placed instances
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name is not in the database" }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO: instance $name is not in the database" }
  return $inst
}

# Note changes that move no cell apart from log_rows, whose cells legalization may move
set notes {}
proc note_change {step instance change before after cause} {
  global notes
  lappend notes [list $step $instance $change $before $after $cause "" ""]
}

# Round 1: apply the functional patch
remove_fillers
remember_placement
set start_origin $origin
global_route -start_incremental

set deferred {}
set added_cells {}
set touched {}
set channel [open $::env(PATCH)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  lassign $fields kind name master connections
  switch $kind {
    net {
      odb::dbNet_create $block $name
    }
    inst - flop - gate {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "ECO: could not create $name ($master)" }
      set cause [dict get {inst "function cone" flop "added register" gate "added clock gate"} $kind]
      log_change patch $name added "" $master $cause
      lappend added_cells $inst
      foreach pair [split $connections ,] {
        lassign [split $pair =] pin net_name
        if {[string match @* $net_name]} {
          lappend deferred [list $inst $pin $net_name]
        } else {
          [$inst findITerm $pin] connect [find_net $net_name]
        }
      }
    }
    connect {
      set inst [find_inst $name]
      set iterm [$inst findITerm $master]
      set old [$iterm getNet]
      if {$old ne "NULL"} { lappend touched [$old getName] }
      $iterm disconnect
      $iterm connect [find_net $connections]
      set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
      note_change patch $name rewired "" "" "$master from $old_name to $connections"
    }
    remove {
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
      }
      note_change patch $name removed $master "" "dead gate"
      odb::dbInst_destroy $inst
    }
    default { error "ECO: unread patch line: $line" }
  }
}
close $channel

# Take off the nets that the removed gates leave without any pin
set emptied 0
set kept {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  } else {
    lappend kept $name
  }
}
set touched $kept
set added_names [lmap inst $added_cells { $inst getName }]
puts "ECO: patch applied, [llength $added_cells] cells added, $emptied empty nets removed"

# Place each new cell beside the placed cells it connects to, repeating for cells that connect only to new ones
set unplaced $added_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
        lassign [center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} { error "ECO: [llength $unplaced] new cells connect to nothing placed" }

# Replace the banned masters among the new cells
set new_banned [lmap inst $added_cells { expr {[[$inst getMaster] getName] in $banned ? $inst : [continue]} }]
set touched [concat $touched [lmap net [replace_banned_instances $new_banned] { $net getName }]]
puts "ECO: [llength $new_banned] new cells of banned masters replaced"
set added_cells {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend added_cells $inst }
}

# Connect each deferred pin: the clock net whose driver is nearest, or scan_en as its nearest like pin has it
proc nearest_driven {inst nets} {
  set best ""
  foreach net_name $nets {
    set net [find_net $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "ECO: clock net $net_name has no driver" }
    set reach [distance [center $inst] [center [$driver getInst]]]
    if {$best eq "" || $reach < [lindex $best 1]} { set best [list $net $reach] }
  }
  return [lindex $best 0]
}

proc nearest_pin_net {inst master_pattern pin} {
  global block
  set best ""
  set here [center $inst]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match $master_pattern [[$other getMaster] getName]]} continue
    set iterm [$other findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match clip_eco* [[$iterm getNet] getName]]} continue
    set reach [distance $here [center $other]]
    if {$best eq "" || $reach < [lindex $best 1]} { set best [list [$iterm getNet] $reach] }
  }
  if {$best eq ""} { error "ECO: no $master_pattern with $pin near [$inst getName]" }
  return [lindex $best 0]
}

# An added gate takes the clock net of the nearest existing gate of the same clock, because the tree reaches
# a gate's pin earlier than a register's, by about a gate and a buffer
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc nearest_gate_clock {inst nets} {
  global block
  set port [clock_port_of [find_net [lindex $nets 0]]]
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match ICG* [[$other getMaster] getName]]} continue
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [string match clip_eco* [$net getName]] || [clock_port_of $net] ne $port} continue
    set reach [distance [center $inst] [center $other]]
    if {$best eq "" || $reach < [lindex $best 1]} { set best [list $net $reach] }
  }
  if {$best eq ""} { return [nearest_driven $inst $nets] }
  return [lindex $best 0]
}

foreach entry $deferred {
  lassign $entry inst pin source
  if {[string match @clock:* $source] && [string match ICG* [[$inst getMaster] getName]]} {
    set net [nearest_gate_clock $inst [split [string range $source 7 end] |]]
    set cause "clock of the nearest existing gate on the same clock, whose branches the tree balanced"
  } elseif {[string match @clock:* $source]} {
    set net [nearest_driven $inst [split [string range $source 7 end] |]]
    set cause "clock of the register's own gate, nearest of [llength [split [string range $source 7 end] |]] like leaf nets"
  } elseif {$source eq "@scan_en"} {
    set pattern [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG*" : "SDFH*"}]
    set net [nearest_pin_net $inst $pattern SE]
    set cause "scan enable of the nearest [string trimright $pattern *]"
  } else {
    error "ECO: unknown deferred source $source"
  }
  [$inst findITerm $pin] connect $net
  lappend touched [$net getName]
  log_change clock [$inst getName] connected "" "" "$pin to [$net getName]: $cause"
}
puts "ECO: [llength $deferred] clock and scan enable pins connected"

# Drive each added gate's registers through a clock buffer beside them, because an ICGx1 alone misses the
# clock slew limit on 21 flops, as it would on the macros' pins
foreach inst $added_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set leaf [odb::dbNet_create $block "[$gated getName]_leaf"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] "[$inst getName]_buffer"]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set sink [$iterm getInst]
    $iterm disconnect
    $iterm connect $leaf
    lassign [center $sink] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  $gated setSigType CLOCK
  $leaf setSigType CLOCK
  $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $buffer setPlacementStatus PLACED
  lappend touched [$gated getName] [$leaf getName]
  log_change clock [$buffer getName] added "" BUFx6f_ASAP7_75t_R "clock buffer of the added gate [$inst getName], $sinks sinks"
}

# Stitch each added flop into the nearest chain that stays within the longest chain's length
set chains {}
set chain_file [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $chain_file
set longest 0
set chain_center {}
dict for {chain members} $chains {
  set longest [expr {max($longest, [llength $members])}]
  foreach member $members { dict set chain_center [lindex $member 0] [center [find_inst [lindex $member 0]]] }
}

set stitched 0
foreach inst $added_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set here [center $inst]
  set best ""
  dict for {chain members} $chains {
    if {[llength $members] >= $longest} continue
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] previous clock
      lassign [lindex $members [expr {$index + 1}]] following next_clock
      if {$clock ne "isp_clk" || $next_clock ne "isp_clk"} continue
      set reach [distance $here [dict get $chain_center $previous]]
      if {$best eq "" || $reach < [lindex $best 2]} { set best [list $chain $index $reach $following] }
    }
  }
  if {$best eq ""} { error "ECO: no chain position for [$inst getName]" }
  lassign $best chain index reach following
  set next_input [[find_inst $following] findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  $next_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  lappend touched [$chain_net getName]
  dict set chain_center [$inst getName] $here
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [list [$inst getName] isp_clk]]
  log_change scan [$inst getName] stitched "" "" [format "chain %d after %s, %.1f um away" $chain \
    [lindex [lindex [dict get $chains $chain] $index] 0] [ord::dbu_to_microns $reach]]
  note_change scan $following rewired "" "" "SI from [$chain_net getName] to [[$inst findITerm QN] getNet] (stitch)"
  incr stitched
}

set chain_file [open $out/scan_chains.tsv w]
puts $chain_file "# chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $chain_file "$chain\t$position\t[lindex $member 0]\t[lindex $member 1]"
    incr position
  }
}
close $chain_file
puts "ECO: $stitched added flops stitched into the scan chains"

source $project/flow/clip_eco_spares.tcl

# Legalize the new and changed cells, then take the wires off every net on them and route again
proc legalize_and_route {touched_nets} {
  global block
  set nets [concat $touched_nets [lmap net [legalize_changed] { $net getName }]]
  set destroyed 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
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
extract patched
report_corners "functional patch applied, before repair"
report_checks -path_delay max -scenes SS -format end -group_path_count 12 -endpoint_path_count 1
report_checks -path_delay min -scenes FF -format end -group_path_count 12 -endpoint_path_count 1
report_checks -path_delay min -scenes SS -format end -group_path_count 12 -endpoint_path_count 1

# Round 2: repair at the raised capacitance
global_route -start_incremental

proc snapshot {} {
  global block
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

proc log_repair {step before cause} {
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
    log_change $step $name $change $old $master $cause
    incr changed
  }
  puts "ECO: $step changed $changed cells"
}

set before [snapshot]
repair_design
log_repair repair_design $before "slew, capacitance or fanout repair"

set before [snapshot]
# Swap no pins, as the flow does (SKIP_PIN_SWAP), since swapped cones in the datapath's product registers
# fail the sign-off's register-by-register comparison with the RTL
set setup_options [expr {[regexp -line {^export SKIP_PIN_SWAP = 1} $config] ? "-skip_pin_swap" : ""}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
log_repair repair_setup $before "setup repair at SS"

set before [snapshot]
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
log_repair repair_hold $before "hold repair at FF"

set touched {}
foreach row $log_rows {
  if {[lindex $row 0] ni {repair_design repair_setup repair_hold}} continue
  set inst [$block findInst [lindex $row 1]]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
  }
}
legalize_and_route $touched

# Fill and supplies
set fillers {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement

extract clip_eco
report_corners "after the functional ECO"
report_checks -path_delay max -scenes SS -format end -group_path_count 12 -endpoint_path_count 1
report_checks -path_delay min -scenes FF -format end -group_path_count 12 -endpoint_path_count 1

# Largest move of a cell that the kit-update ECO placed
set largest {0 ""}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_origin $name]} continue
  lassign [dict get $start_origin $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$moved > [lindex $largest 0]} { set largest [list $moved $name] }
}
puts [format "ECO: largest move of an existing cell %.3f um (%s)" [ord::dbu_to_microns [lindex $largest 0]] [lindex $largest 1]]

write_change_log $out/clip_eco_log.csv [concat $log_rows $notes]
set log_file [open $out/clip_eco_log.csv]
set log_text [read $log_file]
close $log_file
set log_file [open $out/clip_eco_log.csv w]
puts -nonewline $log_file [regsub {^# Generated by flow/eco.tcl} $log_text "# Generated by flow/clip_eco.tcl"]
close $log_file
puts "ECO: [expr {[llength $log_rows] + [llength $notes]}] changes logged in $out/clip_eco_log.csv"

write_db $out/clip_eco.odb
write_def $out/clip_eco.def
set physical {}
foreach master [concat $fillers TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L] {
  if {[$db findMaster $master] ne "NULL"} { lappend physical $master }
}
write_verilog -remove_cells $physical $out/clip_eco.v
write_sdc -no_timestamp $out/clip_eco.sdc
