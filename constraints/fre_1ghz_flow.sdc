# the 1 GHz grade's constraints in the flow, which keeps scan_en free so that shift paths get hold repair
set fre_mode func
unset -nocomplain fre_scan_en
source [file join [file dirname [info script]] fre_1ghz.sdc]
