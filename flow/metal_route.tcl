# Metal-only ECO: route the changed nets around the held wiring

set project $::env(PROJECT_DIR)
set kit $::env(KIT_DIR)

# Routing layers of the flow
set config [read [open $project/flow/config.mk]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  regexp -line "^export $name = (\\S+)" $config -> ::env($name)
}

# Read the kit and the scratch layout, in which only the changed nets are regular nets
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram_256x128 fakeram7_256x256} {
  read_lef $kit/lef/$lef.lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
puts "metal-route: [llength [$block getNets]] nets, of which [llength [lsearch -all -inline -not \
  [lmap net [$block getNets] {$net isSpecial}] 1]] regular"

# Route globally and in detail
set ::env(PLATFORM_DIR) $kit
source $::env(KIT_LAYER_RC)
source $project/flow/global_route.tcl
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DIR)/route_drc.rpt -verbose 1

# Go on from the wires while violations are left, as the router advises, three calls at most
for {set call 2} {$call <= 3} {incr call} {
  set report [open $::env(ROUTE_DIR)/route_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
  puts "metal-route: $violations violations after call [expr {$call - 1}]"
  if {$violations == 0} break
  detailed_route -output_drc $::env(ROUTE_DIR)/route_drc.rpt -verbose 1
}
write_def $::env(ROUTED_DEF)
