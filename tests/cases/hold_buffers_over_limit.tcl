set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
  if {$added > 3000 || ![string match SDF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm SI]
  set net [$input getNet]
  if {$net eq "NULL"} continue
  set hold [odb::dbInst_create $block $buffer hold_case$added]
  set output [odb::dbNet_create $block hold_case_net$added]
  $input disconnect
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $output
  $input connect $output
  incr added
}
global_connect
