name,figure,value
tiv_tile,bench_crossing_interval_cycles,25
tiv_tile,bench_latency_cycles,45
tiv_tile,cell_area_um2,4143.37
tiv_tile,core_area_um2,7185.02
tiv_tile,die_area_um2,7579.27
tiv_tile,excepted_endpoints,0
tiv_tile,exceptions,4
tiv_tile,hold_slack_ns,0.008333
tiv_tile,period_ns,0.998
tiv_tile,power_mw,2.99748
tiv_tile,setup_slack_ns,0.014405
tiv_tile,synth_cells,29564
tiv_tile,timed_endpoints,13326
tiv_tile,wire_length_um,145845
