name,figure,value
tiv_tile,bench_crossing_interval_cycles,25
tiv_tile,bench_latency_cycles,46
tiv_tile,cell_area_um2,4143.37
tiv_tile,core_area_um2,7185.02
tiv_tile,die_area_um2,7579.27
tiv_tile,excepted_endpoints,0
tiv_tile,exceptions,4
tiv_tile,hold_slack_ns,0.008333
tiv_tile,period_ns,0.998
tiv_tile,power_mw,3.00941
tiv_tile,setup_slack_ns,0.014405
tiv_tile,synth_cells,29564
tiv_tile,timed_endpoints,13326
tiv_tile,wire_length_um,145845
tiv_top,bench_crossing_interval_cycles,25
tiv_top,bench_latency_cycles,45
tiv_top,cell_area_um2,6380.56
tiv_top,core_area_um2,194429
tiv_top,die_area_um2,195385
tiv_top,excepted_endpoints,536
tiv_top,exceptions,12
tiv_top,hold_slack_ns,-0.043144
tiv_top,max_delays_ns,10.998
tiv_top,period_ns,0.998
tiv_top,power_mw,61.5341
tiv_top,setup_slack_ns,-0.043835
tiv_top,synth_cells,19261
tiv_top,timed_endpoints,26732
tiv_top,wire_length_um,1.09838e+06
