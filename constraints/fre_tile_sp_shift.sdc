set fre_mode shift
set fre_scan_en 1
source [file join [file dirname [info script]] fre_tile_sp.sdc]
