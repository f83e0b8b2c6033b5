name,figure,value
mcr_port,bench_flit_cycles,8
mcr_port,cell_area_um2,3661.9
mcr_port,core_area_um2,9068.88
mcr_port,die_area_um2,9486.21
mcr_port,excepted_endpoints,6
mcr_port,exceptions,4
mcr_port,hold_slack_ns,0.00532
mcr_port,max_delays_ns,0.47
mcr_port,period_ns,0.941
mcr_port,power_mw,58.569
mcr_port,setup_slack_ns,0.005935
mcr_port,synth_cells,22342
mcr_port,timed_endpoints,14624
mcr_port,wire_length_um,252566
mcr_top,bench_flit_cycles,8
mcr_top,bench_read_behind_writes,2
mcr_top,cell_area_um2,4538.2
mcr_top,core_area_um2,96363.3
mcr_top,die_area_um2,97092
mcr_top,excepted_endpoints,32
mcr_top,exceptions,6
mcr_top,hold_slack_ns,0.002032
mcr_top,max_delays_ns,0.941
mcr_top,period_ns,0.941
mcr_top,power_mw,488.427
mcr_top,setup_slack_ns,0.003971
mcr_top,synth_cells,30026
mcr_top,timed_endpoints,25193
mcr_top,wire_length_um,249429
