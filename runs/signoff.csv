name,figure,value
ivh_tile,bench_invalidations_per_kcycle,1000
ivh_tile,bench_return_cycles,11
ivh_tile,cell_area_um2,2190.12
ivh_tile,core_area_um2,3155.26
ivh_tile,die_area_um2,3280.24
ivh_tile,excepted_endpoints,0
ivh_tile,exceptions,2
ivh_tile,hold_slack_ns,0.009585
ivh_tile,period_ns,0.8888
ivh_tile,power_mw,3.93028
ivh_tile,setup_slack_ns,0.002505
ivh_tile,synth_cells,8978
ivh_tile,timed_endpoints,13310
ivh_tile,wire_length_um,104800
ivh_top,bench_invalidations_per_kcycle,1000
ivh_top,bench_return_cycles,11
ivh_top,cell_area_um2,1349.73
ivh_top,core_area_um2,41307
ivh_top,die_area_um2,41803.5
ivh_top,excepted_endpoints,390
ivh_top,exceptions,15
ivh_top,hold_slack_ns,0.009335
ivh_top,max_delays_ns,5.8888
ivh_top,period_ns,0.8888
ivh_top,power_mw,40.703
ivh_top,setup_slack_ns,0.054393
ivh_top,synth_cells,6362
ivh_top,timed_endpoints,12065
ivh_top,wire_length_um,165366
