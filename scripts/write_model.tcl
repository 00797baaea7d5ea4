# Parasitics and timing model of one corner

source $::env(PROJECT_DIR)/scripts/corner_libraries.tcl
read_db $::env(LAYOUT_DB)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# Extract the routed layout and time it from the written file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(MODEL_SDC)

# Write the model
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(HANDOFF_LIB)
puts "Timing model of $::env(CORNER) written to $::env(HANDOFF_LIB)"

# Port paths, as in the session that wrote the constraints
report_checks -path_delay max -from [all_inputs] -group_path_count 4 -format end -digits 1
report_checks -path_delay max -to [all_outputs] -group_path_count 4 -format end -digits 1
report_checks -path_delay min -from [all_inputs] -group_path_count 4 -format end -digits 1
report_checks -path_delay min -to [all_outputs] -group_path_count 4 -format end -digits 1
