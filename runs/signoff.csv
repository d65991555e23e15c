name,figure,value
engine,bench_capture_rate,4
engine,bench_first_id_latency,14
engine,bench_open_batch_rate,4
engine,bench_raster_rate,4
engine,cell_area_um2,5081.79
engine,core_area_um2,9874.74
engine,die_area_um2,10331.7
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.009032
engine,period_ns,1
engine,power_mw,15.8874
engine,setup_slack_ns,0.012807
engine,synth_cells,20687
engine,timed_endpoints,34120
engine,wire_length_um,182550
engine_revb,bench_capture_rate,4
engine_revb,bench_first_id_latency,14
engine_revb,bench_open_batch_rate,4
engine_revb,bench_raster_rate,4
engine_revb,cell_area_um2,4718.57
engine_revb,core_area_um2,9836.02
engine_revb,die_area_um2,10291.8
engine_revb,excepted_endpoints,0
engine_revb,exceptions,4
engine_revb,hold_slack_ns,0.004654
engine_revb,moved_cells_pct,0.325358
engine_revb,period_ns,1
engine_revb,power_mw,36.6681
engine_revb,setup_slack_ns,0.008508
engine_revb,synth_cells,19509
engine_revb,timed_endpoints,33768
engine_revb,wire_length_um,179014
engine_revc,bench_capture_rate,4
engine_revc,bench_first_id_latency,14
engine_revc,bench_open_batch_rate,4
engine_revc,bench_raster_rate,4
engine_revc,cell_area_um2,4731.98
engine_revc,core_area_um2,9836.02
engine_revc,die_area_um2,10291.8
engine_revc,excepted_endpoints,0
engine_revc,exceptions,4
engine_revc,hold_slack_ns,0.001489
engine_revc,moved_cells_pct,1.23969
engine_revc,period_ns,1
engine_revc,power_mw,15.7252
engine_revc,setup_slack_ns,0.010092
engine_revc,synth_cells,19463
engine_revc,timed_endpoints,33784
engine_revc,wire_length_um,179391
merge,bench_capture_rate,4
merge,bench_first_id_latency,14
merge,bench_open_batch_rate,4
merge,bench_raster_rate,4
merge,cell_area_um2,4248.57
merge,core_area_um2,8852.74
merge,die_area_um2,9454.26
merge,excepted_endpoints,0
merge,exceptions,4
merge,hold_slack_ns,0.003288
merge,period_ns,1
merge,power_mw,22.7024
merge,setup_slack_ns,0.005469
merge,synth_cells,19968
merge,timed_endpoints,22608
merge,wire_length_um,268379
merge_revb,bench_capture_rate,4
merge_revb,bench_first_id_latency,14
merge_revb,bench_open_batch_rate,4
merge_revb,bench_raster_rate,4
merge_revb,cell_area_um2,3983.74
merge_revb,core_area_um2,8852.74
merge_revb,die_area_um2,9454.26
merge_revb,excepted_endpoints,0
merge_revb,exceptions,4
merge_revb,hold_slack_ns,0.005072
merge_revb,moved_cells_pct,0.0479475
merge_revb,period_ns,1
merge_revb,power_mw,44.2057
merge_revb,setup_slack_ns,0.012136
merge_revb,synth_cells,19903
merge_revb,timed_endpoints,22240
merge_revb,wire_length_um,265662
merge_revc,bench_capture_rate,4
merge_revc,bench_first_id_latency,14
merge_revc,bench_open_batch_rate,4
merge_revc,bench_raster_rate,4
merge_revc,cell_area_um2,3994.86
merge_revc,core_area_um2,8852.74
merge_revc,die_area_um2,9454.26
merge_revc,excepted_endpoints,0
merge_revc,exceptions,4
merge_revc,hold_slack_ns,0.003386
merge_revc,moved_cells_pct,0.0110424
merge_revc,period_ns,1
merge_revc,power_mw,22.5608
merge_revc,setup_slack_ns,0.011419
merge_revc,synth_cells,19870
merge_revc,timed_endpoints,22260
merge_revc,wire_length_um,266168
top,bench_capture_rate,4
top,bench_first_id_latency,14
top,bench_open_batch_rate,4
top,bench_raster_rate,4
top,cell_area_um2,3612.53
top,core_area_um2,72977.6
top,die_area_um2,74183
top,excepted_endpoints,3690
top,exceptions,16
top,hold_slack_ns,0.007858
top,max_delays_ns,1
top,period_ns,1
top,power_mw,92.772
top,setup_slack_ns,0.005706
top,synth_cells,10507
top,timed_endpoints,34124
top,wire_length_um,422792
top_revb,bench_capture_rate,4
top_revb,bench_first_id_latency,14
top_revb,bench_open_batch_rate,4
top_revb,bench_raster_rate,4
top_revb,cell_area_um2,3608.97
top_revb,core_area_um2,72792.1
top_revb,die_area_um2,73996.4
top_revb,excepted_endpoints,2444
top_revb,exceptions,12
top_revb,hold_slack_ns,0.008131
top_revb,max_delays_ns,1
top_revb,moved_cells_pct,0.0065783
top_revb,period_ns,1
top_revb,power_mw,197.057
top_revb,setup_slack_ns,0.105025
top_revb,synth_cells,10466
top_revb,timed_endpoints,22653
top_revb,wire_length_um,426492
top_revc,bench_capture_rate,4
top_revc,bench_first_id_latency,14
top_revc,bench_open_batch_rate,4
top_revc,bench_raster_rate,4
top_revc,cell_area_um2,3608.97
top_revc,core_area_um2,72792.1
top_revc,die_area_um2,73996.4
top_revc,excepted_endpoints,2444
top_revc,exceptions,12
top_revc,hold_slack_ns,0.008131
top_revc,max_delays_ns,1
top_revc,period_ns,1
top_revc,power_mw,91.6409
top_revc,setup_slack_ns,0.104931
top_revc,synth_cells,10466
top_revc,timed_endpoints,22653
top_revc,wire_length_um,426492
