name,figure,value
csv_tile,bench_cycles,1426
csv_tile,bench_fields_per_cycle,3
csv_tile,cell_area_um2,10483.3
csv_tile,core_area_um2,17624.9
csv_tile,die_area_um2,17985.1
csv_tile,excepted_endpoints,0
csv_tile,exceptions,2
csv_tile,hold_slack_ns,0.004576
csv_tile,period_ns,0.888
csv_tile,power_mw,33.2989
csv_tile,setup_slack_ns,0.023934
csv_tile,synth_cells,51972
csv_tile,timed_endpoints,53922
csv_tile,wire_length_um,402790
