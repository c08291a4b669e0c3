name,figure,value
mcr,bench_cycles_per_mb,310
mcr,cell_area_um2,907026
mcr,core_area_um2,2.44045e+06
mcr,die_area_um2,2.50946e+06
mcr,excepted_endpoints,43576
mcr,exceptions,19
mcr,hold_slack_ns,0.100299
mcr,max_delays_ns,72.518
mcr,period_ns,7.518
mcr,power_mw,60.0585
mcr,setup_slack_ns,0.430309
mcr,synth_cells,36608
mcr,timed_endpoints,48556
mcr,wire_length_um,3.08042e+06
