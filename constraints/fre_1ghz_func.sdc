# the 1 GHz grade's func mode for sign-off
set fre_mode func
set fre_scan_en 0
source [file join [file dirname [info script]] fre_1ghz.sdc]
