name,figure,value
kokum_cp,bench_cycles,7927
kokum_cp,bench_lost_singles,0
kokum_cp,bench_measure_end_ns,50839.3
kokum_cp,bench_measure_start_ns,22039.3
kokum_cp,bench_throughput_msps,33.33
kokum_cp,bench_two_single_latency_cycles,9
kokum_cp,cell_area_um2,1.28003e+06
kokum_cp,core_area_um2,3.65857e+06
kokum_cp,die_area_um2,7.10756e+06
kokum_cp,excepted_endpoints,7696
kokum_cp,exceptions,48
kokum_cp,hold_slack_ns,0.021367
kokum_cp,max_delays_ns,7.142
kokum_cp,period_ns,7.142
kokum_cp,power_mw,125.649
kokum_cp,setup_slack_ns,0.043051
kokum_cp,synth_cells,62241
kokum_cp,timed_endpoints,85616
kokum_cp,wire_length_um,5.23309e+06
kokum_cp-eco1,bench_cycles,7941
kokum_cp-eco1,bench_lost_singles,0
kokum_cp-eco1,bench_measure_end_ns,50839.3
kokum_cp-eco1,bench_measure_start_ns,22039.3
kokum_cp-eco1,bench_throughput_msps,33.33
kokum_cp-eco1,bench_two_single_latency_cycles,9
kokum_cp-eco1,cell_area_um2,1.2042e+06
kokum_cp-eco1,core_area_um2,3.65857e+06
kokum_cp-eco1,die_area_um2,7.10756e+06
kokum_cp-eco1,excepted_endpoints,7332
kokum_cp-eco1,exceptions,48
kokum_cp-eco1,hold_slack_ns,0.062328
kokum_cp-eco1,max_delays_ns,7.142
kokum_cp-eco1,period_ns,7.142
kokum_cp-eco1,power_mw,122.103
kokum_cp-eco1,setup_slack_ns,0.078247
kokum_cp-eco1,synth_cells,58681
kokum_cp-eco1,timed_endpoints,81954
kokum_cp-eco1,wire_length_um,4.80066e+06
