name,figure,value
ivh_tile,bench_invalidations_per_kcycle,1000
ivh_tile,bench_return_cycles,11
ivh_tile,cell_area_um2,2238.7
ivh_tile,core_area_um2,3155.26
ivh_tile,die_area_um2,3280.24
ivh_tile,excepted_endpoints,0
ivh_tile,exceptions,2
ivh_tile,hold_slack_ns,0.009997
ivh_tile,period_ns,0.8888
ivh_tile,power_mw,3.56023
ivh_tile,setup_slack_ns,0.001196
ivh_tile,synth_cells,8978
ivh_tile,timed_endpoints,13310
ivh_tile,wire_length_um,105325
