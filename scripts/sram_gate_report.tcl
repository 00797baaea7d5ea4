# SRAM clock gates and macro pins

set corner $::env(SRAM_CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read one corner's libraries of every Vt; the SRAM views are typical only and serve every corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x256.lib
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $::env(LAYOUT_SPEF)

# Average the registers' late clock arrival, without the macros
set total 0.0
set count 0
foreach pin [all_registers -clock isp_clk -rise_clock isp_clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} { error "sram_gate_report: no register clock pin has an arrival" }
set mean [expr {$total / $count}]
puts [format "sram_gate_report: %s, isp_clk register mean %.1f ps over %d registers" $corner $mean $count]

# Report each macro: its gate's enable slack, its clock pin's slew and arrival, and its worst input hold
puts [format "%-52s %10s %9s %9s %9s" Macro "Enable ps" "Slew ps" "Clock ps" "Hold ps"]
set macros [get_cells -hier -filter "ref_name =~ fakeram*"]
set expected [expr {[info exists ::env(SRAM_COUNT)] ? $::env(SRAM_COUNT) : 14}]
if {[llength $macros] != $expected} { error "sram_gate_report: [llength $macros] macros, $expected expected" }
foreach macro $macros {
  set name [get_full_name $macro]
  set gate [get_cells [string map {u_ram u_clock_gate.u_icg} $name]]
  if {[llength $gate] != 1} { error "sram_gate_report: no clock gate for $name" }
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $inputs] 0] slack]
  puts [format "%-52s %10.1f %9.1f %9.1f %9.1f" $name [get_property $enable slack_max] \
    [get_property $clock_pin slew_max] [expr {[get_property $clock_pin arrival_max] - $mean}] $hold]
}
