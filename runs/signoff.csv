name,figure,value
egid,bench_event_cycles,384
egid,bench_event_latency_cycles,373
egid,cell_area_um2,2552.1
egid,core_area_um2,18112.2
egid,die_area_um2,76315.4
egid,excepted_endpoints,4
egid,exceptions,4
egid,hold_slack_ns,0.011565
egid,max_delays_ns,0.48
egid,period_ns,0.96
egid,power_mw,207.532
egid,setup_slack_ns,0.110572
egid,synth_cells,8240
egid,timed_endpoints,18418
egid,wire_length_um,290628
egid_floor,bench_event_cycles,384
egid_floor,bench_event_latency_cycles,373
egid_floor,cell_area_um2,2565.39
egid_floor,core_area_um2,18112.2
egid_floor,die_area_um2,76315.4
egid_floor,excepted_endpoints,4
egid_floor,exceptions,4
egid_floor,hold_slack_ns,0.010787
egid_floor,max_delays_ns,0.48
egid_floor,period_ns,0.96
egid_floor,power_mw,207.564
egid_floor,setup_slack_ns,0.110273
egid_floor,synth_cells,8262
egid_floor,timed_endpoints,18470
egid_floor,wire_length_um,294461
egid_floor_timeout,bench_event_cycles,384
egid_floor_timeout,bench_event_latency_cycles,373
egid_floor_timeout,cell_area_um2,2565.54
egid_floor_timeout,core_area_um2,18112.2
egid_floor_timeout,die_area_um2,76315.4
egid_floor_timeout,excepted_endpoints,4
egid_floor_timeout,exceptions,4
egid_floor_timeout,hold_slack_ns,0.010787
egid_floor_timeout,max_delays_ns,0.48
egid_floor_timeout,period_ns,0.96
egid_floor_timeout,power_mw,207.564
egid_floor_timeout,setup_slack_ns,0.110276
egid_floor_timeout,synth_cells,8265
egid_floor_timeout,timed_endpoints,18470
egid_floor_timeout,wire_length_um,294484
egid_tile,bench_tile_latency_cycles,12
egid_tile,cell_area_um2,4106.27
egid_tile,core_area_um2,6233.88
egid_tile,die_area_um2,6580.07
egid_tile,excepted_endpoints,0
egid_tile,exceptions,2
egid_tile,hold_slack_ns,0.011005
egid_tile,period_ns,0.96
egid_tile,power_mw,13.2116
egid_tile,setup_slack_ns,0.038107
egid_tile,synth_cells,20636
egid_tile,timed_endpoints,18328
egid_tile,wire_length_um,172722
egid_tile_x28,bench_tile_latency_cycles,12
egid_tile_x28,cell_area_um2,4104.36
egid_tile_x28,core_area_um2,6233.88
egid_tile_x28,die_area_um2,6580.07
egid_tile_x28,excepted_endpoints,0
egid_tile_x28,exceptions,2
egid_tile_x28,hold_slack_ns,0.011352
egid_tile_x28,period_ns,0.891
egid_tile_x28,power_mw,13.7518
egid_tile_x28,setup_slack_ns,0.065067
egid_tile_x28,synth_cells,22034
egid_tile_x28,timed_endpoints,18328
egid_tile_x28,wire_length_um,178144
egid_tile_x28_spares,bench_tile_latency_cycles,12
egid_tile_x28_spares,cell_area_um2,4131.83
egid_tile_x28_spares,core_area_um2,6233.88
egid_tile_x28_spares,die_area_um2,6580.07
egid_tile_x28_spares,excepted_endpoints,0
egid_tile_x28_spares,exceptions,2
egid_tile_x28_spares,hold_slack_ns,0.011352
egid_tile_x28_spares,period_ns,0.891
egid_tile_x28_spares,power_mw,13.796
egid_tile_x28_spares,setup_slack_ns,0.066082
egid_tile_x28_spares,synth_cells,22034
egid_tile_x28_spares,timed_endpoints,18328
egid_tile_x28_spares,wire_length_um,178349
egid_x28,bench_event_cycles,384
egid_x28,bench_event_latency_cycles,373
egid_x28,cell_area_um2,2473.47
egid_x28,core_area_um2,18112.2
egid_x28,die_area_um2,76315.4
egid_x28,excepted_endpoints,4
egid_x28,exceptions,4
egid_x28,hold_slack_ns,0.014381
egid_x28,max_delays_ns,0.48
egid_x28,period_ns,0.891
egid_x28,power_mw,219.92
egid_x28,setup_slack_ns,0.058983
egid_x28,synth_cells,8266
egid_x28,timed_endpoints,18470
egid_x28,wire_length_um,285596
egid_x28_gated,bench_event_cycles,384
egid_x28_gated,bench_event_latency_cycles,373
egid_x28_gated,cell_area_um2,2525.31
egid_x28_gated,core_area_um2,18112.2
egid_x28_gated,die_area_um2,76315.4
egid_x28_gated,excepted_endpoints,4
egid_x28_gated,exceptions,4
egid_x28_gated,hold_slack_ns,0.012736
egid_x28_gated,max_delays_ns,0.48
egid_x28_gated,period_ns,0.891
egid_x28_gated,power_mw,170.892
egid_x28_gated,setup_slack_ns,0.058567
egid_x28_gated,synth_cells,8338
egid_x28_gated,timed_endpoints,18508
egid_x28_gated,wire_length_um,286291
egid_x28_scores,bench_event_cycles,384
egid_x28_scores,bench_event_latency_cycles,373
egid_x28_scores,cell_area_um2,2519.25
egid_x28_scores,core_area_um2,18112.2
egid_x28_scores,die_area_um2,76315.4
egid_x28_scores,excepted_endpoints,4
egid_x28_scores,exceptions,4
egid_x28_scores,hold_slack_ns,0.014129
egid_x28_scores,max_delays_ns,0.48
egid_x28_scores,period_ns,0.891
egid_x28_scores,power_mw,220.353
egid_x28_scores,setup_slack_ns,0.05604
egid_x28_scores,synth_cells,8272
egid_x28_scores,timed_endpoints,18470
egid_x28_scores,wire_length_um,286043
egid_x28_scores_timeout,bench_event_cycles,384
egid_x28_scores_timeout,bench_event_latency_cycles,373
egid_x28_scores_timeout,cell_area_um2,2519.25
egid_x28_scores_timeout,core_area_um2,18112.2
egid_x28_scores_timeout,die_area_um2,76315.4
egid_x28_scores_timeout,excepted_endpoints,4
egid_x28_scores_timeout,exceptions,4
egid_x28_scores_timeout,hold_slack_ns,0.014129
egid_x28_scores_timeout,max_delays_ns,0.48
egid_x28_scores_timeout,period_ns,0.891
egid_x28_scores_timeout,power_mw,220.353
egid_x28_scores_timeout,setup_slack_ns,0.05604
egid_x28_scores_timeout,synth_cells,8282
egid_x28_scores_timeout,timed_endpoints,18470
egid_x28_scores_timeout,wire_length_um,286082
egid_x28_spares,bench_event_cycles,384
egid_x28_spares,bench_event_latency_cycles,373
egid_x28_spares,cell_area_um2,2519.25
egid_x28_spares,core_area_um2,18112.2
egid_x28_spares,die_area_um2,76315.4
egid_x28_spares,excepted_endpoints,4
egid_x28_spares,exceptions,4
egid_x28_spares,hold_slack_ns,0.014129
egid_x28_spares,max_delays_ns,0.48
egid_x28_spares,period_ns,0.891
egid_x28_spares,power_mw,220.353
egid_x28_spares,setup_slack_ns,0.05604
egid_x28_spares,synth_cells,8266
egid_x28_spares,timed_endpoints,18470
egid_x28_spares,wire_length_um,286008
egid_x28_spares_timeout,bench_event_cycles,384
egid_x28_spares_timeout,bench_event_latency_cycles,373
egid_x28_spares_timeout,cell_area_um2,2519.25
egid_x28_spares_timeout,core_area_um2,18112.2
egid_x28_spares_timeout,die_area_um2,76315.4
egid_x28_spares_timeout,excepted_endpoints,4
egid_x28_spares_timeout,exceptions,4
egid_x28_spares_timeout,hold_slack_ns,0.014129
egid_x28_spares_timeout,max_delays_ns,0.48
egid_x28_spares_timeout,period_ns,0.891
egid_x28_spares_timeout,power_mw,220.353
egid_x28_spares_timeout,setup_slack_ns,0.05604
egid_x28_spares_timeout,synth_cells,8275
egid_x28_spares_timeout,timed_endpoints,18470
egid_x28_spares_timeout,wire_length_um,286047
egid_x28_timeout,bench_event_cycles,384
egid_x28_timeout,bench_event_latency_cycles,373
egid_x28_timeout,cell_area_um2,2473.61
egid_x28_timeout,core_area_um2,18112.2
egid_x28_timeout,die_area_um2,76315.4
egid_x28_timeout,excepted_endpoints,4
egid_x28_timeout,exceptions,4
egid_x28_timeout,hold_slack_ns,0.014381
egid_x28_timeout,max_delays_ns,0.48
egid_x28_timeout,period_ns,0.891
egid_x28_timeout,power_mw,219.92
egid_x28_timeout,setup_slack_ns,0.055995
egid_x28_timeout,synth_cells,8275
egid_x28_timeout,timed_endpoints,18470
egid_x28_timeout,wire_length_um,285636
