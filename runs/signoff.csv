name,figure,value
fdp_port,cell_area_um2,9951.3
fdp_port,core_area_um2,21516.6
fdp_port,die_area_um2,22222.3
fdp_port,excepted_endpoints,8
fdp_port,exceptions,5
fdp_port,hold_slack_ns,0.001159
fdp_port,period_ns,1
fdp_port,setup_slack_ns,0.005191
fdp_port,synth_cells,56644
fdp_port,timed_endpoints,55340
fdp_port,wire_length_um,415807
