name,figure,value
chip,bench_cycles,175083
chip,bench_mixed_throttle_cycles,67651
chip,bench_sf10_store_throttle_cycles,5194
chip,bench_sf10_throttle_cycles,5287
chip,bench_sf9_throttle_cycles,0
chip,cell_area_um2,540475
chip,core_area_um2,4.105e+06
chip,die_area_um2,7.76737e+06
chip,excepted_endpoints,356
chip,exceptions,17
chip,hold_slack_ns,0.049218
chip,max_delays_ns,9
chip,multicycles,3
chip,period_ns,9.708
chip,power_mw,96.4909
chip,setup_slack_ns,0
chip,synth_cells,12880
chip,timed_endpoints,19268
chip,wire_length_um,4.1953e+06
lane,bench_cycles,82095
lane,cell_area_um2,138925
lane,core_area_um2,216155
lane,die_area_um2,224251
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.087404
lane,period_ns,9.708
lane,power_mw,7.89675
lane,setup_slack_ns,2.08447
lane,synth_cells,7086
lane,timed_endpoints,6596
lane,wire_length_um,267145
