name,figure,value
csv_tile,bench_cycles,1427
csv_tile,bench_fields_per_cycle,2.999
csv_tile,cell_area_um2,10443.7
csv_tile,core_area_um2,17560.5
csv_tile,die_area_um2,17920
csv_tile,excepted_endpoints,0
csv_tile,exceptions,2
csv_tile,hold_slack_ns,0.004518
csv_tile,period_ns,0.888
csv_tile,power_mw,32.8605
csv_tile,setup_slack_ns,0.018756
csv_tile,synth_cells,51819
csv_tile,timed_endpoints,53926
csv_tile,wire_length_um,398151
