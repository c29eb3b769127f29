name,figure,value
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
