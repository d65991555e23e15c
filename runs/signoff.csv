name,figure,value
engine,bench_capture_rate,4
engine,bench_first_id_latency,13
engine,bench_open_batch_rate,4
engine,bench_raster_rate,4
engine,cell_area_um2,4822.87
engine,core_area_um2,9874.74
engine,die_area_um2,10331.7
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.008214
engine,period_ns,1
engine,power_mw,36.7357
engine,setup_slack_ns,0.008657
engine,synth_cells,19647
engine,timed_endpoints,33880
engine,wire_length_um,180452
merge,bench_capture_rate,4
merge,bench_first_id_latency,13
merge,bench_open_batch_rate,4
merge,bench_raster_rate,4
merge,cell_area_um2,4009.59
merge,core_area_um2,8852.74
merge,die_area_um2,9454.26
merge,excepted_endpoints,0
merge,exceptions,4
merge,hold_slack_ns,-0.001576
merge,period_ns,1
merge,power_mw,44.2659
merge,setup_slack_ns,0.003784
merge,synth_cells,19887
merge,timed_endpoints,22240
merge,wire_length_um,244258
