# Libraries of one corner

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_*.lib*]] 0]
  }
}

# The SRAM views are typical only and serve every corner
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x256.lib
