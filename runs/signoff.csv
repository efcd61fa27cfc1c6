name,figure,value
tahr_trk,bench_core_stop_cycles,3
tahr_trk,bench_fft_cycles,2309
tahr_trk,bench_smp_restart_cycles,5
tahr_trk,cell_area_um2,479083
tahr_trk,core_area_um2,5.65112e+06
tahr_trk,die_area_um2,5.75662e+06
tahr_trk,excepted_endpoints,526
tahr_trk,exceptions,17
tahr_trk,hold_slack_ns,0.124677
tahr_trk,max_delays_ns,12.5
tahr_trk,period_ns,12.5
tahr_trk,power_mw,51.5621
tahr_trk,setup_slack_ns,1.60107
tahr_trk,synth_cells,29791
tahr_trk,timed_endpoints,33786
tahr_trk,wire_length_um,3.26472e+06
