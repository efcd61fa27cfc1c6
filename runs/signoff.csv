name,figure,value
tahr_trk,bench_core_stop_cycles,3
tahr_trk,bench_fft_cycles,2309
tahr_trk,bench_smp_restart_cycles,5
tahr_trk,cell_area_um2,499579
tahr_trk,core_area_um2,5.65112e+06
tahr_trk,die_area_um2,5.75662e+06
tahr_trk,excepted_endpoints,524
tahr_trk,exceptions,17
tahr_trk,hold_slack_ns,0.146888
tahr_trk,max_delays_ns,12.5
tahr_trk,period_ns,12.5
tahr_trk,power_mw,51.8792
tahr_trk,setup_slack_ns,1.49802
tahr_trk,synth_cells,29918
tahr_trk,timed_endpoints,35499
tahr_trk,wire_length_um,3.5411e+06
