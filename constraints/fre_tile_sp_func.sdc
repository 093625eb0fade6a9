set fre_mode func
set fre_scan_en 0
source [file join [file dirname [info script]] fre_tile_sp.sdc]
