name,figure,value
tahr_trk,bench_core_stop_cycles,3
tahr_trk,bench_fft_cycles,2309
tahr_trk,bench_smp_restart_cycles,5
tahr_trk,cell_area_um2,467428
tahr_trk,core_area_um2,5.65112e+06
tahr_trk,die_area_um2,5.75662e+06
tahr_trk,excepted_endpoints,524
tahr_trk,exceptions,17
tahr_trk,hold_slack_ns,0.141128
tahr_trk,max_delays_ns,12.5
tahr_trk,period_ns,12.5
tahr_trk,power_mw,89.5638
tahr_trk,setup_slack_ns,1.78813
tahr_trk,synth_cells,30178
tahr_trk,timed_endpoints,33367
tahr_trk,wire_length_um,3.22677e+06
tahr_trk_eco1,bench_core_stop_cycles,3
tahr_trk_eco1,bench_fft_cycles,2309
tahr_trk_eco1,bench_smp_restart_cycles,5
tahr_trk_eco1,cell_area_um2,467946
tahr_trk_eco1,core_area_um2,5.65112e+06
tahr_trk_eco1,die_area_um2,5.75662e+06
tahr_trk_eco1,excepted_endpoints,524
tahr_trk_eco1,exceptions,17
tahr_trk_eco1,hold_slack_ns,0.141403
tahr_trk_eco1,max_delays_ns,12.5
tahr_trk_eco1,period_ns,12.5
tahr_trk_eco1,power_mw,89.576
tahr_trk_eco1,setup_slack_ns,0.858916
tahr_trk_eco1,synth_cells,30031
tahr_trk_eco1,timed_endpoints,33375
tahr_trk_eco1,wire_length_um,3.23663e+06
