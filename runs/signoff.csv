name,figure,value
csv_engine,bench_cycles,1514
csv_engine,bench_fields_per_cycle,24
csv_engine,bench_latency_margin,2
csv_engine,cell_area_um2,23010.8
csv_engine,core_area_um2,218384
csv_engine,die_area_um2,221073
csv_engine,excepted_endpoints,164
csv_engine,exceptions,10
csv_engine,hold_slack_ns,0.004109
csv_engine,max_delays_ns,0.888
csv_engine,period_ns,0.888
csv_engine,power_mw,374.683
csv_engine,setup_slack_ns,0.004673
csv_engine,synth_cells,68463
csv_engine,timed_endpoints,119635
csv_engine,wire_length_um,2.94457e+06
csv_engine_eco,bench_cycles,1514
csv_engine_eco,bench_fields_per_cycle,24
csv_engine_eco,bench_latency_margin,2
csv_engine_eco,cell_area_um2,18721.3
csv_engine_eco,core_area_um2,219000
csv_engine_eco,die_area_um2,221689
csv_engine_eco,excepted_endpoints,164
csv_engine_eco,exceptions,10
csv_engine_eco,hold_slack_ns,0.007871
csv_engine_eco,max_delays_ns,0.888
csv_engine_eco,period_ns,0.888
csv_engine_eco,power_mw,360.186
csv_engine_eco,setup_slack_ns,-0.207982
csv_engine_eco,synth_cells,49208
csv_engine_eco,timed_endpoints,94667
csv_engine_eco,wire_length_um,2.57081e+06
csv_tile,bench_cycles,1436
csv_tile,bench_fields_per_cycle,3
csv_tile,bench_latency_margin,3
csv_tile,cell_area_um2,11064.3
csv_tile,core_area_um2,17546.2
csv_tile,die_area_um2,17905.5
csv_tile,excepted_endpoints,0
csv_tile,exceptions,2
csv_tile,hold_slack_ns,0.004473
csv_tile,period_ns,0.888
csv_tile,power_mw,34.0616
csv_tile,setup_slack_ns,0.018286
csv_tile,synth_cells,56780
csv_tile,timed_endpoints,54654
csv_tile,wire_length_um,433310
csv_tile_eco,bench_cycles,1436
csv_tile_eco,bench_fields_per_cycle,3
csv_tile_eco,bench_latency_margin,3
csv_tile_eco,cell_area_um2,10561.4
csv_tile_eco,core_area_um2,17624.9
csv_tile_eco,die_area_um2,17985.1
csv_tile_eco,excepted_endpoints,0
csv_tile_eco,exceptions,2
csv_tile_eco,hold_slack_ns,0.005945
csv_tile_eco,period_ns,0.888
csv_tile_eco,power_mw,33.6919
csv_tile_eco,setup_slack_ns,0.01627
csv_tile_eco,synth_cells,51974
csv_tile_eco,timed_endpoints,53922
csv_tile_eco,wire_length_um,406449
