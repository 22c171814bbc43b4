name,figure,value
bc7e_tile,bench_cycles_per_block,48
bc7e_tile,bench_lanes,1
bc7e_tile,cell_area_um2,10452
bc7e_tile,core_area_um2,16796.2
bc7e_tile,die_area_um2,17360.7
bc7e_tile,excepted_endpoints,0
bc7e_tile,exceptions,4
bc7e_tile,hold_slack_ns,0.008165
bc7e_tile,period_ns,0.9398
bc7e_tile,power_mw,21.0664
bc7e_tile,setup_slack_ns,0.020319
bc7e_tile,synth_cells,73582
bc7e_tile,timed_endpoints,34944
bc7e_tile,wire_length_um,256666
bc7e_top,bench_cycles_per_block,48
bc7e_top,bench_lanes,1
bc7e_top,cell_area_um2,5967.01
bc7e_top,core_area_um2,266858
bc7e_top,cycles_per_block_x_lanes,48
bc7e_top,die_area_um2,278000
bc7e_top,excepted_endpoints,44
bc7e_top,exceptions,8
bc7e_top,hold_slack_ns,0.009543
bc7e_top,max_delays_ns,10.9398
bc7e_top,period_ns,0.9398
bc7e_top,power_mw,217.134
bc7e_top,setup_slack_ns,0.013761
bc7e_top,synth_cells,21323
bc7e_top,timed_endpoints,22616
bc7e_top,wire_length_um,796408
