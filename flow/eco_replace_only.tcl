# Banned cell replacement on a layout in DEF, without routing

set project $::env(PROJECT_DIR)
set kit $::env(KIT_DIR)
set out $::env(ECO_DIR)
file mkdir $out
source $project/flow/eco_replace.tcl
source [expr {[info exists ::env(ECO_DECOMPOSITIONS)] ? $::env(ECO_DECOMPOSITIONS) : "$project/flow/eco_decompositions.tcl"}]

# Read the updated kit at the slow corner, then the layout
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_256x256.lib
foreach name {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
  fakeram_256x128 fakeram7_256x256} {
  read_lef $kit/lef/$name.lef
}
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# Prove the replacement of every banned master
set banned [read_banned $kit/banned_cells.txt]
puts "ECO: [llength $banned] banned masters"
prove_replacements

# Replace the banned instances and legalize the new cells
set banned_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} { lappend banned_instances $inst }
}
remove_fillers
remember_placement
replace_banned_instances $banned_instances
legalize_changed

# Change log and layout
write_change_log $out/eco_log.csv [lmap row $log_rows { linsert $row end "" }]
puts "ECO: [llength $log_rows] changes logged in $out/eco_log.csv"
write_def $out/replaced.def
