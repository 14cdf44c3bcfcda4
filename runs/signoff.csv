name,figure,value
icb_engine,bench_cycles_per_patch,8751
icb_engine,cell_area_um2,1.84286e+06
icb_engine,clock_share_pct,27.0451
icb_engine,core_area_um2,5.91332e+06
icb_engine,die_area_um2,6.02045e+06
icb_engine,excepted_endpoints,1472
icb_engine,exceptions,16
icb_engine,hold_slack_ns,0.050704
icb_engine,max_delays_ns,136.948
icb_engine,period_ns,8.474
icb_engine,power_mw,55.0815
icb_engine,setup_slack_ns,0.055224
icb_engine,synth_cells,160350
icb_engine,timed_endpoints,63033
icb_engine,wire_length_um,5.148e+06
