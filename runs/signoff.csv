name,figure,value
kokum_cp,bench_cycles,7932
kokum_cp,bench_lost_singles,0
kokum_cp,bench_measure_end_ns,50839.3
kokum_cp,bench_measure_start_ns,22039.3
kokum_cp,bench_throughput_msps,33.33
kokum_cp,bench_two_single_latency_cycles,9
kokum_cp,cell_area_um2,1.19585e+06
kokum_cp,core_area_um2,3.65857e+06
kokum_cp,die_area_um2,7.10756e+06
kokum_cp,excepted_endpoints,7100
kokum_cp,exceptions,48
kokum_cp,hold_slack_ns,0.063879
kokum_cp,max_delays_ns,7.142
kokum_cp,period_ns,7.142
kokum_cp,power_mw,121.419
kokum_cp,setup_slack_ns,0.154597
kokum_cp,synth_cells,58321
kokum_cp,timed_endpoints,81259
kokum_cp,wire_length_um,4.75311e+06
