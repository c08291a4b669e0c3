name,figure,value
mcr,bench_cycles_per_mb,305
mcr,cell_area_um2,871723
mcr,core_area_um2,2.44045e+06
mcr,die_area_um2,2.50946e+06
mcr,excepted_endpoints,9040
mcr,exceptions,16
mcr,hold_slack_ns,0.083305
mcr,max_delays_ns,32.518
mcr,period_ns,7.518
mcr,power_mw,57.5668
mcr,setup_slack_ns,0.217366
mcr,synth_cells,35821
mcr,timed_endpoints,38033
mcr,wire_length_um,3.12881e+06
