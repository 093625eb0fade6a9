name,figure,value
fre,bench_fragments_per_kcycle,500
fre,bench_in_words_per_kcycle,995
fre,bench_out_words_per_kcycle,994
fre,bench_read_latency_cycles,5
fre,cell_area_um2,10853
fre,core_area_um2,31223.4
fre,die_area_um2,32182.3
fre,excepted_endpoints,288
fre,exceptions,8
fre,hold_slack_ns,0.004234
fre,max_delays_ns,11.176
fre,period_ns,1.176
fre,power_mw,61.5985
fre,setup_slack_ns,0.055651
fre,synth_cells,47142
fre,timed_endpoints,73500
fre,wire_length_um,487046
