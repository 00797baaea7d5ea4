# Setup slack behind each candidate net of the metal-only patch

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x256.lib
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $::env(LAYOUT_SPEF)

# Report every endpoint that a path through each candidate net reaches, with its worst slack
set candidates [split [string trim [read [open $::env(CANDIDATE_NETS)]]] "\n"]
proc report_endpoints {kind name} {
  foreach path [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts [format "%s\t%s\t%s\t%.1f" $kind $name [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

foreach name $candidates {
  set net [get_nets $name]
  if {[llength $net] != 1} { error "metal_feasibility: no net $name" }
  puts "net\t$name\t[llength [get_pins -of_objects $net -filter {direction == input}]]"
  report_endpoints endpoint $name
}

# Report every register of out_pix and out_clip
foreach pin [get_pins -of_objects [get_cells -hierarchical {u_correct/out_pix* u_correct/out_clip*}] -filter "name == D"] {
  puts [format "register\t%s\t%.1f" [get_full_name $pin] [get_property $pin slack_max]]
}

# Add the load of a spare's input pin and its wire to each net in turn. A set_load replaces the net's
# extracted wire by a lumped one, so the extra load is read against the same lumped wire alone.
set extra_load $::env(EXTRA_LOAD_FF)
foreach name $candidates {
  with_output_to_variable text { report_net -digits 3 $name }
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} { error "metal_feasibility: no wire capacitance of $name" }
  puts "wire\t$name\t$wire"
  set_load $wire [get_nets $name]
  report_endpoints lumped $name
  set_load [expr {$wire + $extra_load}] [get_nets $name]
  report_endpoints loaded $name
  set_load $wire [get_nets $name]
}
