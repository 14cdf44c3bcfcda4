name,figure,value
icb_engine,bench_cycles_per_patch,8751
icb_engine,cell_area_um2,1.84998e+06
icb_engine,clock_share_pct,26.9034
icb_engine,core_area_um2,5.91332e+06
icb_engine,die_area_um2,6.02045e+06
icb_engine,excepted_endpoints,1260
icb_engine,exceptions,14
icb_engine,hold_slack_ns,0.049959
icb_engine,max_delays_ns,68.474
icb_engine,period_ns,8.474
icb_engine,power_mw,54.7203
icb_engine,setup_slack_ns,0.076577
icb_engine,synth_cells,159964
icb_engine,timed_endpoints,62691
icb_engine,wire_length_um,5.13227e+06
