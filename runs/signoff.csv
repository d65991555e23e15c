name,figure,value
engine,bench_capture_rate,4
engine,bench_first_id_latency,14
engine,bench_open_batch_rate,4
engine,bench_raster_rate,4
engine,cell_area_um2,4692.79
engine,core_area_um2,9836.02
engine,die_area_um2,10291.8
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.009748
engine,period_ns,1
engine,power_mw,36.6657
engine,setup_slack_ns,0.011632
engine,synth_cells,19509
engine,timed_endpoints,33768
engine,wire_length_um,178595
merge,bench_capture_rate,4
merge,bench_first_id_latency,14
merge,bench_open_batch_rate,4
merge,bench_raster_rate,4
merge,cell_area_um2,3972.86
merge,core_area_um2,8852.74
merge,die_area_um2,9454.26
merge,excepted_endpoints,0
merge,exceptions,4
merge,hold_slack_ns,0.009389
merge,period_ns,1
merge,power_mw,44.1983
merge,setup_slack_ns,0.01145
merge,synth_cells,19903
merge,timed_endpoints,22240
merge,wire_length_um,265556
top,bench_capture_rate,4
top,bench_first_id_latency,14
top,bench_open_batch_rate,4
top,bench_raster_rate,4
top,cell_area_um2,3592.06
top,core_area_um2,72792.1
top,die_area_um2,73996.4
top,excepted_endpoints,2444
top,exceptions,12
top,hold_slack_ns,0.012566
top,max_delays_ns,1
top,period_ns,1
top,power_mw,197.039
top,setup_slack_ns,0.104965
top,synth_cells,10466
top,timed_endpoints,22653
top,wire_length_um,426032
