source [file join [file dirname [info script]] load.tcl]
read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop to its scan twin of the same drive and Vt, under the same name
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match {DFF*} $cell] || [string match {DHL*} $cell] || [string match {DLL*} $cell]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell -> edge drive vt]} {
    error "scan: [$inst getName] is a $cell, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan: [llength $flops] flops swapped"

save_stage 4_scan_swap
