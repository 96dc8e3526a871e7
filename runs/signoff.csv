name,figure,value
beam_port,bench_cell_interval,16
beam_port,cell_area_um2,259613
beam_port,core_area_um2,1.43395e+06
beam_port,die_area_um2,1.45463e+06
beam_port,excepted_endpoints,0
beam_port,exceptions,5
beam_port,hold_slack_ns,0.05463
beam_port,period_ns,8.68
beam_port,power_mw,20.4491
beam_port,setup_slack_ns,0.071453
beam_port,synth_cells,10645
beam_port,timed_endpoints,11388
beam_port,wire_length_um,957112
