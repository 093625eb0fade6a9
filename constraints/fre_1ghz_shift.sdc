# the 1 GHz grade's shift mode for sign-off
set fre_mode shift
set fre_scan_en 1
source [file join [file dirname [info script]] fre_1ghz.sdc]
