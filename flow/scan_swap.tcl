# Swap to scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of the same drive and Vt, under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_flop }

  # Loop SI back to the flop's own QN until the chains are stitched. This adds no tie cell and no wire
  # beyond the cell, and the stitch step only has to move SI to the previous flop in its chain.
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH"

# Let the inferred clock gates pass the clock in shift, as the instantiated ones do
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "Scan swap: $opened inferred clock gates opened by scan_en"

# Remove the tie cells that drive nothing now
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    break
  }
}
puts "Scan swap: $removed tie cells removed"
