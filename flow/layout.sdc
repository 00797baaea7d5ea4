# Layout flow constraints

source $::env(PROJECT_DIR)/constraints/func.sdc

# Release scan_en for the layout flow. Held by case analysis, its net carries no slew, so repair built no
# buffer tree for its 17,000 loads. Both modes hold it constant at sign-off, so its paths are not timed here either.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair hold into the SRAMs to 15 ps more than elsewhere, because their timing views are typical only and
# the flow's parasitics read a few ps more hold slack there than the sign-off's extraction.
set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fakeram*"] \
  -filter "direction == input && name == clk"]
set_clock_uncertainty -hold 25 $sram_clock_pins

# Hold the layout's slews 40 ps under the library's 320 ps limit. Hold buffers that repair put in front of
# the line-buffer write data, one BUFx2 for twelve macro pins, read 347 ps in the sign-off's extraction
# while the flow's estimate kept them under the limit.
set_max_transition 280 [current_design]
