name,figure,value
fdp_port,bench_min_port_gbps,2.981
fdp_port,bench_peak_tags,196
fdp_port,cell_area_um2,10443
fdp_port,core_area_um2,21516.6
fdp_port,die_area_um2,22222.3
fdp_port,excepted_endpoints,8
fdp_port,exceptions,5
fdp_port,hold_slack_ns,0.00357
fdp_port,period_ns,1
fdp_port,power_mw,44.7472
fdp_port,setup_slack_ns,0.005431
fdp_port,synth_cells,58809
fdp_port,timed_endpoints,58428
fdp_port,wire_length_um,443312
fdp_top,bench_min_port_gbps,3.262
fdp_top,bench_peak_tags,199
fdp_top,cell_area_um2,9083.92
fdp_top,core_area_um2,233190
fdp_top,die_area_um2,235607
fdp_top,excepted_endpoints,3426
fdp_top,exceptions,20
fdp_top,hold_slack_ns,-0.004783
fdp_top,max_delays_ns,36.4
fdp_top,period_ns,1
fdp_top,power_mw,384.476
fdp_top,setup_slack_ns,-0.233971
fdp_top,synth_cells,33810
fdp_top,timed_endpoints,56268
fdp_top,wire_length_um,1.66397e+06
