# Timing of a saved layout at the slow corner

set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram7_256x256.lib
read_db $::env(LAYOUT_DB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -placement

# Worst setup endpoints of every path group, then the worst path of each clock
report_checks -path_delay max -group_path_count 5 -format end
foreach clock {isp_clk rx_clk} {
  report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 1
}
report_tns
report_wns
