name,figure,value
wola_chip,bench_full_end_ns,3.84923e+06
wola_chip,bench_full_start_ns,2.78726e+06
wola_chip,bench_hop_cycles,2564
wola_chip,bench_idle_end_ns,4.16238e+06
wola_chip,bench_idle_start_ns,3.85028e+06
wola_chip,cell_area_um2,649699
wola_chip,core_area_um2,3.13163e+06
wola_chip,die_area_um2,6.23002e+06
wola_chip,excepted_endpoints,2573
wola_chip,exceptions,21
wola_chip,hold_slack_ns,0.097223
wola_chip,max_delays_ns,59.36
wola_chip,period_ns,8.68
wola_chip,power_mw,103.695
wola_chip,setup_slack_ns,0.045443
wola_chip,synth_cells,42777
wola_chip,timed_endpoints,17132
wola_chip,wire_length_um,2.37014e+06
