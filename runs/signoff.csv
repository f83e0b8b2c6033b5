name,figure,value
mcr_port,bench_flit_cycles,8
mcr_port,cell_area_um2,3631.62
mcr_port,core_area_um2,8308.38
mcr_port,die_area_um2,8707.06
mcr_port,excepted_endpoints,6
mcr_port,exceptions,4
mcr_port,hold_slack_ns,-0.003299
mcr_port,max_delays_ns,0.47
mcr_port,period_ns,0.941
mcr_port,power_mw,58.1745
mcr_port,setup_slack_ns,0.009612
mcr_port,synth_cells,22563
mcr_port,timed_endpoints,14624
mcr_port,wire_length_um,229002
