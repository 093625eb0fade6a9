set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(R|L)$} $name _SL twin] && [$db findMaster $twin] ne "NULL" && $swapped < 20000} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
