name,figure,value
beam_port,bench_cell_interval,16
beam_port,cell_area_um2,262928
beam_port,core_area_um2,1.43395e+06
beam_port,die_area_um2,1.45463e+06
beam_port,excepted_endpoints,0
beam_port,exceptions,5
beam_port,hold_slack_ns,0.096199
beam_port,period_ns,8.68
beam_port,power_mw,20.928
beam_port,setup_slack_ns,0.232935
beam_port,synth_cells,10659
beam_port,timed_endpoints,11388
beam_port,wire_length_um,1.05492e+06
beam_port_128,bench_cell_interval,16
beam_port_128,cell_area_um2,267003
beam_port_128,core_area_um2,1.43395e+06
beam_port_128,die_area_um2,1.45463e+06
beam_port_128,excepted_endpoints,0
beam_port_128,exceptions,5
beam_port_128,hold_slack_ns,0.066488
beam_port_128,period_ns,7.8125
beam_port_128,power_mw,20.1185
beam_port_128,setup_slack_ns,0.173008
beam_port_128,synth_cells,10541
beam_port_128,timed_endpoints,11626
beam_port_128,wire_length_um,1.10062e+06
beam_port_144,bench_cell_interval,16
beam_port_144,cell_area_um2,278108
beam_port_144,core_area_um2,1.66654e+06
beam_port_144,die_area_um2,1.68894e+06
beam_port_144,excepted_endpoints,0
beam_port_144,exceptions,5
beam_port_144,hold_slack_ns,0.064664
beam_port_144,period_ns,6.944
beam_port_144,power_mw,21.4205
beam_port_144,setup_slack_ns,0.146057
beam_port_144,synth_cells,10677
beam_port_144,timed_endpoints,12064
beam_port_144,wire_length_um,1.1523e+06
beam_port_eco,bench_cell_interval,16
beam_port_eco,cell_area_um2,262928
beam_port_eco,core_area_um2,1.43395e+06
beam_port_eco,die_area_um2,1.45463e+06
beam_port_eco,excepted_endpoints,0
beam_port_eco,exceptions,5
beam_port_eco,hold_slack_ns,0.096199
beam_port_eco,period_ns,8.68
beam_port_eco,power_mw,20.928
beam_port_eco,setup_slack_ns,0.232935
beam_port_eco,synth_cells,10643
beam_port_eco,timed_endpoints,11388
beam_port_eco,wire_length_um,1.05516e+06
cell_switch,bench_cell_interval,16
cell_switch,cell_area_um2,197363
cell_switch,core_area_um2,7.19812e+06
cell_switch,die_area_um2,7.24403e+06
cell_switch,excepted_endpoints,182
cell_switch,exceptions,28
cell_switch,hold_slack_ns,0.105734
cell_switch,max_delays_ns,8.68
cell_switch,period_ns,8.68
cell_switch,power_mw,93.0917
cell_switch,setup_slack_ns,1.24784
cell_switch,synth_cells,8518
cell_switch,timed_endpoints,8879
cell_switch,wire_length_um,1.50998e+06
cell_switch_128,bench_cell_interval,16
cell_switch_128,cell_area_um2,223801
cell_switch_128,core_area_um2,7.19812e+06
cell_switch_128,die_area_um2,7.24403e+06
cell_switch_128,excepted_endpoints,182
cell_switch_128,exceptions,28
cell_switch_128,hold_slack_ns,0.086794
cell_switch_128,max_delays_ns,7.8125
cell_switch_128,period_ns,7.8125
cell_switch_128,power_mw,87.0321
cell_switch_128,setup_slack_ns,0.499698
cell_switch_128,synth_cells,9938
cell_switch_128,timed_endpoints,9799
cell_switch_128,wire_length_um,1.62269e+06
cell_switch_144,bench_cell_interval,16
cell_switch_144,cell_area_um2,226568
cell_switch_144,core_area_um2,8.26925e+06
cell_switch_144,die_area_um2,8.31859e+06
cell_switch_144,excepted_endpoints,182
cell_switch_144,exceptions,28
cell_switch_144,hold_slack_ns,0.107013
cell_switch_144,max_delays_ns,6.944
cell_switch_144,period_ns,6.944
cell_switch_144,power_mw,92.7057
cell_switch_144,setup_slack_ns,0.407175
cell_switch_144,synth_cells,10009
cell_switch_144,timed_endpoints,9811
cell_switch_144,wire_length_um,1.51836e+06
cell_switch_eco,bench_cell_interval,16
cell_switch_eco,cell_area_um2,197363
cell_switch_eco,core_area_um2,7.19812e+06
cell_switch_eco,die_area_um2,7.24403e+06
cell_switch_eco,excepted_endpoints,182
cell_switch_eco,exceptions,28
cell_switch_eco,hold_slack_ns,0.105719
cell_switch_eco,max_delays_ns,8.68
cell_switch_eco,period_ns,8.68
cell_switch_eco,power_mw,93.0922
cell_switch_eco,setup_slack_ns,1.24774
cell_switch_eco,synth_cells,8545
cell_switch_eco,timed_endpoints,8879
cell_switch_eco,wire_length_um,1.51048e+06
