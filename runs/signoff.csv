name,figure,value
egid_tile,bench_tile_latency_cycles,12
egid_tile,cell_area_um2,4102.97
egid_tile,core_area_um2,6233.88
egid_tile,die_area_um2,6580.07
egid_tile,excepted_endpoints,0
egid_tile,exceptions,2
egid_tile,hold_slack_ns,0.012148
egid_tile,period_ns,0.96
egid_tile,power_mw,13.498
egid_tile,setup_slack_ns,0.042992
egid_tile,synth_cells,20636
egid_tile,timed_endpoints,18328
egid_tile,wire_length_um,172368
