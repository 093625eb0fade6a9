# the 1 GHz grade's constraints in the flow, which keeps scan_en free so that shift paths get hold repair
set fre_mode func
unset -nocomplain fre_scan_en
source [file join [file dirname [info script]] fre_1ghz.sdc]

# sign-off times the fragment inputs' hold from another reference register than the flow, with no
# clock credit, and read them up to 11 ps worse; the flow repairs them against 12 ps more than
# their budget of 0
set_input_delay {*}$core_clock -min -12 [get_ports -filter "direction == input" in_*]
