# Layout flow constraints

source $::env(PROJECT_DIR)/constraints/func.sdc

# Release scan_en for the layout flow. Held by case analysis, its net carries no slew, so repair built no
# buffer tree for its 17,000 loads. Both modes hold it constant at sign-off, so its paths are not timed here either.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
