name,figure,value
fre,bench_fragments_per_kcycle,500
fre,bench_in_words_per_kcycle,1000
fre,bench_out_words_per_kcycle,1000
fre,bench_read_latency_cycles,5
fre,cell_area_um2,11565.1
fre,core_area_um2,31223.4
fre,die_area_um2,32182.3
fre,excepted_endpoints,288
fre,exceptions,8
fre,hold_slack_ns,0.007694
fre,max_delays_ns,11.176
fre,period_ns,1.176
fre,power_mw,54.2567
fre,setup_slack_ns,0.048731
fre,synth_cells,50168
fre,timed_endpoints,81916
fre,wire_length_um,535795
fre_1ghz,bench_fragments_per_kcycle,500
fre_1ghz,bench_in_words_per_kcycle,1000
fre_1ghz,bench_out_words_per_kcycle,1000
fre_1ghz,bench_read_latency_cycles,5
fre_1ghz,cell_area_um2,12080.8
fre_1ghz,core_area_um2,31223.4
fre_1ghz,die_area_um2,32182.3
fre_1ghz,excepted_endpoints,288
fre_1ghz,exceptions,8
fre_1ghz,hold_slack_ns,0.010474
fre_1ghz,max_delays_ns,11
fre_1ghz,period_ns,1
fre_1ghz,power_mw,60.0719
fre_1ghz,setup_slack_ns,0.031212
fre_1ghz,synth_cells,50865
fre_1ghz,timed_endpoints,81916
fre_1ghz,wire_length_um,562015
fre_eco1,bench_fragments_per_kcycle,500
fre_eco1,bench_in_words_per_kcycle,1000
fre_eco1,bench_out_words_per_kcycle,1000
fre_eco1,bench_read_latency_cycles,5
fre_eco1,cell_area_um2,11577.5
fre_eco1,core_area_um2,31223.4
fre_eco1,die_area_um2,32182.3
fre_eco1,excepted_endpoints,288
fre_eco1,exceptions,8
fre_eco1,hold_slack_ns,0.007694
fre_eco1,max_delays_ns,11.176
fre_eco1,period_ns,1.176
fre_eco1,power_mw,54.2579
fre_eco1,setup_slack_ns,0.04778
fre_eco1,synth_cells,50445
fre_eco1,timed_endpoints,81916
fre_eco1,wire_length_um,538065
fre_eco2,bench_fragments_per_kcycle,500
fre_eco2,bench_in_words_per_kcycle,1000
fre_eco2,bench_out_words_per_kcycle,1000
fre_eco2,bench_read_latency_cycles,5
fre_eco2,cell_area_um2,11688.4
fre_eco2,core_area_um2,31223.4
fre_eco2,die_area_um2,32182.3
fre_eco2,excepted_endpoints,288
fre_eco2,exceptions,8
fre_eco2,hold_slack_ns,0.005517
fre_eco2,max_delays_ns,11.176
fre_eco2,period_ns,1.176
fre_eco2,power_mw,54.0451
fre_eco2,setup_slack_ns,0.047948
fre_eco2,synth_cells,50428
fre_eco2,timed_endpoints,81916
fre_eco2,wire_length_um,542887
fre_spares,bench_fragments_per_kcycle,500
fre_spares,bench_in_words_per_kcycle,1000
fre_spares,bench_out_words_per_kcycle,1000
fre_spares,bench_read_latency_cycles,5
fre_spares,cell_area_um2,11688.4
fre_spares,core_area_um2,31223.4
fre_spares,die_area_um2,32182.3
fre_spares,excepted_endpoints,288
fre_spares,exceptions,8
fre_spares,hold_slack_ns,0.005517
fre_spares,max_delays_ns,11.176
fre_spares,period_ns,1.176
fre_spares,power_mw,54.045
fre_spares,setup_slack_ns,0.047947
fre_spares,synth_cells,50445
fre_spares,timed_endpoints,81916
fre_spares,wire_length_um,542736
fre_tile,bench_fragments_per_kcycle,500
fre_tile,bench_in_words_per_kcycle,1000
fre_tile,bench_out_words_per_kcycle,1000
fre_tile,bench_read_latency_cycles,5
fre_tile,cell_area_um2,11781.3
fre_tile,core_area_um2,31255
fre_tile,die_area_um2,31797.4
fre_tile,excepted_endpoints,288
fre_tile,exceptions,8
fre_tile,hold_slack_ns,0.00798
fre_tile,max_delays_ns,11.176
fre_tile,period_ns,1.176
fre_tile,power_mw,54.1188
fre_tile,setup_slack_ns,0.038164
fre_tile,synth_cells,50428
fre_tile,timed_endpoints,81916
fre_tile,wire_length_um,479722
fre_tile_sp,bench_fragments_per_kcycle,500
fre_tile_sp,bench_in_words_per_kcycle,1000
fre_tile_sp,bench_out_words_per_kcycle,1000
fre_tile_sp,bench_read_latency_cycles,5
fre_tile_sp,cell_area_um2,13191.5
fre_tile_sp,core_area_um2,31255
fre_tile_sp,die_area_um2,31797.4
fre_tile_sp,excepted_endpoints,288
fre_tile_sp,exceptions,8
fre_tile_sp,hold_slack_ns,0.008076
fre_tile_sp,max_delays_ns,11.176
fre_tile_sp,period_ns,1.176
fre_tile_sp,power_mw,56.7405
fre_tile_sp,setup_slack_ns,0.076047
fre_tile_sp,synth_cells,56442
fre_tile_sp,timed_endpoints,90578
fre_tile_sp,wire_length_um,524990
