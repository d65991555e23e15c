name,figure,value
engine,bench_capture_rate,4
engine,bench_first_id_latency,14
engine,bench_open_batch_rate,4
engine,bench_raster_rate,4
engine,cell_area_um2,4823.31
engine,core_area_um2,9874.74
engine,die_area_um2,10331.7
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.005712
engine,period_ns,1
engine,power_mw,36.7319
engine,setup_slack_ns,0.013202
engine,synth_cells,19647
engine,timed_endpoints,33880
engine,wire_length_um,180160
merge,bench_capture_rate,4
merge,bench_first_id_latency,14
merge,bench_open_batch_rate,4
merge,bench_raster_rate,4
merge,cell_area_um2,4008.58
merge,core_area_um2,8852.74
merge,die_area_um2,9454.26
merge,excepted_endpoints,0
merge,exceptions,4
merge,hold_slack_ns,0.000683
merge,period_ns,1
merge,power_mw,44.2224
merge,setup_slack_ns,0.002395
merge,synth_cells,19887
merge,timed_endpoints,22240
merge,wire_length_um,245305
top,bench_capture_rate,4
top,bench_first_id_latency,14
top,bench_open_batch_rate,4
top,bench_raster_rate,4
top,cell_area_um2,4043.88
top,core_area_um2,72977.6
top,die_area_um2,74183
top,excepted_endpoints,2444
top,exceptions,12
top,hold_slack_ns,0.010673
top,max_delays_ns,1
top,period_ns,1
top,power_mw,197.329
top,setup_slack_ns,0.048268
top,synth_cells,10468
top,timed_endpoints,22653
top,wire_length_um,430109
