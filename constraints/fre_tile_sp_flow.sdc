# the flow keeps scan_en free so that shift paths get hold repair
set fre_mode func
unset -nocomplain fre_scan_en
source [file join [file dirname [info script]] fre_tile_sp.sdc]
