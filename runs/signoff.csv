name,figure,value
safflower_its,bench_delivery_rate_pct,100
safflower_its,bench_hit_latency_cycles,9
safflower_its,bench_msg_rate_pct,100
safflower_its,cell_area_um2,9970.81
safflower_its,core_area_um2,35006
safflower_its,die_area_um2,35869.1
safflower_its,excepted_endpoints,340
safflower_its,exceptions,16
safflower_its,hold_slack_ns,0.001749
safflower_its,max_delays_ns,1.176
safflower_its,period_ns,1.176
safflower_its,power_mw,102.372
safflower_its,setup_slack_ns,0.009507
safflower_its,synth_cells,56546
safflower_its,timed_endpoints,46620
safflower_its,wire_length_um,611399
safflower_its_eco,bench_delivery_rate_pct,100
safflower_its_eco,bench_hit_latency_cycles,9
safflower_its_eco,bench_msg_rate_pct,100
safflower_its_eco,cell_area_um2,9698.4
safflower_its_eco,core_area_um2,35006
safflower_its_eco,die_area_um2,35869.1
safflower_its_eco,excepted_endpoints,340
safflower_its_eco,exceptions,16
safflower_its_eco,hold_slack_ns,0.002001
safflower_its_eco,max_delays_ns,1.176
safflower_its_eco,period_ns,1.176
safflower_its_eco,power_mw,101.895
safflower_its_eco,setup_slack_ns,0.006153
safflower_its_eco,synth_cells,54896
safflower_its_eco,timed_endpoints,45776
safflower_its_eco,wire_length_um,633044
