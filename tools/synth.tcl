# Synthesis of bronzewing

# Take the output folder, LANES, the Vt list and the RTL files
lassign $argv out_dir lanes vt_list
set rtl_files [lrange $argv 3 end]
set platform_dir $::env(SYNTH_PLATFORM)
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

# Read the slow corner libraries, one set per Vt
foreach vt $vt_list {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef

# Bar the cells that the layout flow bars, the flop without a scan twin and the other clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep the units as modules so that placement can be read by unit
set_keep_hierarchy {bwx_rx_fifo bwx_splitter bwx_regs bwx_line_buffers bwx_window bwx_coef_engine bwx_correct bwx_out_stage}

# Keep every register of the RTL, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {isp_rst_n rx_rst_n}

# Infer clock gates on enable groups, except for the registers that the level leaves ungated (SYNTH_UNGATED)
if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -except $::env(SYNTH_UNGATED)
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R
}

read_rtl -top bronzewing -parameter LANES=$lanes {*}$rtl_files
link_design bronzewing
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Time test_mode and the reset ports as isp_clk inputs
# Synthesis keeps the logic behind set_case_analysis, so it sees the reset ports through the scan bypass of
# bwx_reset_sync behind every synchronous reset, and test_mode behind the rx reset indication. Under the delay
# limits from the reset ports and the rx_clk budget of test_mode these count as untimed, and every enable that
# they reach keeps its multiplexer instead of a clock gate. A zero input delay on isp_clk bounds the reset paths
# about as the limit does. Layout and sign-off read constraints/func.sdc unchanged.
unset_input_delay -clock rx_clk [get_ports test_mode]
unset_path_exceptions -from [get_ports {isp_rst_n rx_rst_n}]
set_input_delay 0 -clock isp_clk [get_ports {isp_rst_n rx_rst_n}]

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

# Write the netlist and the reports
write_netlist $out_dir/bronzewing.v
write_netlist -flat $out_dir/bronzewing_flat.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_register_record $out_dir/registers.tsv
