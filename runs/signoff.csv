name,figure,value
macsec_slice,bench_config_write_lost_cycles,1
macsec_slice,bench_config_write_source_lost_cycles,16
macsec_slice,bench_contended_permille,933
macsec_slice,bench_fixed_bank_permille,1000
macsec_slice,bench_latency_cycles,14
macsec_slice,bench_shared_sa_permille,1000
macsec_slice,bench_throughput_permille,1000
macsec_slice,cell_area_um2,4612.91
macsec_slice,core_area_um2,14371.2
macsec_slice,die_area_um2,14631.3
macsec_slice,excepted_endpoints,0
macsec_slice,exceptions,8
macsec_slice,hold_slack_ns,0.002482
macsec_slice,period_ns,0.888889
macsec_slice,power_mw,49.0561
macsec_slice,setup_slack_ns,0.0181
macsec_slice,synth_cells,20382
macsec_slice,timed_endpoints,63644
macsec_slice,wire_length_um,275016
macsec_top,bench_config_write_lost_cycles,1
macsec_top,bench_config_write_source_lost_cycles,16
macsec_top,bench_contended_permille,933
macsec_top,bench_fixed_bank_permille,1000
macsec_top,bench_latency_cycles,14
macsec_top,bench_shared_sa_permille,1000
macsec_top,bench_throughput_permille,1000
macsec_top,cell_area_um2,5322.88
macsec_top,core_area_um2,165005
macsec_top,die_area_um2,165299
macsec_top,excepted_endpoints,648
macsec_top,exceptions,20
macsec_top,hold_slack_ns,0.002055
macsec_top,max_delays_ns,30.8889
macsec_top,period_ns,0.888889
macsec_top,power_mw,403.97
macsec_top,setup_slack_ns,0
macsec_top,synth_cells,21543
macsec_top,timed_endpoints,94537
macsec_top,wire_length_um,588770
