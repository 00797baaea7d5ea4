# Static IR drop of the supply nets

# Read the routed layout
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set volts $::env(SUPPLY_VOLTS)

# Instance power of the workload, plus the fixed power of each macro
set powers [dict create]
set table [open $::env(POWER_TABLE)]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set powers $name $total
}
close $table
set fixed [dict create {*}$::env(MACRO_WATTS)]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
  set master [[$inst getMaster] getName]
  if {[dict exists $fixed $master]} { set watts [expr {$watts + [dict get $fixed $master]}] }
  if {$watts > 0} { psm::set_inst_power $inst [sta::cmd_scene] $watts }
  set total [expr {$total + $watts}]
}
puts [format "ir_drop: %.3f mW over %d instances" [expr {$total * 1e3}] [llength [$block getInsts]]]

# Sheet and via resistance from the kit's layer parasitics, in kohm per um of minimum-width wire
set tech [ord::get_db_tech]
rename set_layer_rc set_layer_rc_sta
proc set_layer_rc {args} {
  set options [dict create {*}$args]
  if {[dict exists $options -resistance]} {
    set kohms [dict get $options -resistance]
    if {[dict exists $options -layer]} {
      set layer [$::tech findLayer [dict get $options -layer]]
      $layer setResistance [expr {$kohms * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
    } else {
      [$::tech findLayer [dict get $options -via]] setResistance [expr {$kohms * 1e3}]
    }
  }
}
proc set_wire_rc {args} {}
source $::env(LAYER_RC)

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
# Solve each net with its pins as the sources
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}
