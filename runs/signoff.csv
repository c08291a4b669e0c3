name,figure,value
mcr,bench_cycles_per_mb,310
mcr,cell_area_um2,861918
mcr,core_area_um2,2.44045e+06
mcr,die_area_um2,2.50946e+06
mcr,excepted_endpoints,46712
mcr,exceptions,19
mcr,hold_slack_ns,0.09062
mcr,max_delays_ns,72.518
mcr,period_ns,7.518
mcr,power_mw,56.8028
mcr,setup_slack_ns,0.317418
mcr,synth_cells,36779
mcr,timed_endpoints,48630
mcr,wire_length_um,3.12097e+06
mcr_final,bench_cycles_per_mb,333
mcr_final,cell_area_um2,945890
mcr_final,core_area_um2,2.44045e+06
mcr_final,die_area_um2,2.50946e+06
mcr_final,excepted_endpoints,50232
mcr_final,exceptions,19
mcr_final,hold_slack_ns,0.108952
mcr_final,max_delays_ns,72.518
mcr_final,period_ns,7.518
mcr_final,power_mw,59.8371
mcr_final,setup_slack_ns,0.239745
mcr_final,synth_cells,41181
mcr_final,timed_endpoints,52565
mcr_final,wire_length_um,3.79116e+06
mcr_final_eco1,bench_cycles_per_mb,333
mcr_final_eco1,cell_area_um2,930041
mcr_final_eco1,core_area_um2,2.44045e+06
mcr_final_eco1,die_area_um2,2.50946e+06
mcr_final_eco1,excepted_endpoints,46994
mcr_final_eco1,exceptions,19
mcr_final_eco1,hold_slack_ns,0.095969
mcr_final_eco1,max_delays_ns,72.518
mcr_final_eco1,period_ns,7.518
mcr_final_eco1,power_mw,59.0055
mcr_final_eco1,setup_slack_ns,0.245248
mcr_final_eco1,synth_cells,41099
mcr_final_eco1,timed_endpoints,52402
mcr_final_eco1,wire_length_um,3.8017e+06
mcr_final_eco1_spares,bench_cycles_per_mb,333
mcr_final_eco1_spares,cell_area_um2,949563
mcr_final_eco1_spares,core_area_um2,2.44045e+06
mcr_final_eco1_spares,die_area_um2,2.50946e+06
mcr_final_eco1_spares,excepted_endpoints,46994
mcr_final_eco1_spares,exceptions,19
mcr_final_eco1_spares,hold_slack_ns,0.095861
mcr_final_eco1_spares,max_delays_ns,72.518
mcr_final_eco1_spares,period_ns,7.518
mcr_final_eco1_spares,power_mw,59.0147
mcr_final_eco1_spares,setup_slack_ns,0.242753
mcr_final_eco1_spares,synth_cells,41099
mcr_final_eco1_spares,timed_endpoints,52402
mcr_final_eco1_spares,wire_length_um,3.819e+06
mcr_final_eco2,bench_cycles_per_mb,333
mcr_final_eco2,cell_area_um2,949563
mcr_final_eco2,core_area_um2,2.44045e+06
mcr_final_eco2,die_area_um2,2.50946e+06
mcr_final_eco2,excepted_endpoints,46994
mcr_final_eco2,exceptions,19
mcr_final_eco2,hold_slack_ns,0.095861
mcr_final_eco2,max_delays_ns,72.518
mcr_final_eco2,period_ns,7.518
mcr_final_eco2,power_mw,59.0197
mcr_final_eco2,setup_slack_ns,0.242752
mcr_final_eco2,synth_cells,41134
mcr_final_eco2,timed_endpoints,52402
mcr_final_eco2,wire_length_um,3.82681e+06
mcr_final_eco3,bench_cycles_per_mb,333
mcr_final_eco3,cell_area_um2,949563
mcr_final_eco3,core_area_um2,2.44045e+06
mcr_final_eco3,die_area_um2,2.50946e+06
mcr_final_eco3,excepted_endpoints,47042
mcr_final_eco3,exceptions,19
mcr_final_eco3,hold_slack_ns,0.095861
mcr_final_eco3,max_delays_ns,72.518
mcr_final_eco3,period_ns,7.518
mcr_final_eco3,power_mw,59.0886
mcr_final_eco3,setup_slack_ns,0.242749
mcr_final_eco3,synth_cells,41037
mcr_final_eco3,timed_endpoints,52458
mcr_final_eco3,wire_length_um,3.84666e+06
