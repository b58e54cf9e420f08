name,figure,value
coastline,bench_cycles_per_sample,434
coastline,bench_workload_end_ns,1.10395e+07
coastline,bench_workload_start_ns,1.03759e+07
coastline,cell_area_um2,1.63489e+06
coastline,core_area_um2,3.51518e+06
coastline,die_area_um2,6.76333e+06
coastline,excepted_endpoints,24424
coastline,exceptions,27
coastline,hold_slack_ns,0.056478
coastline,max_delays_ns,8.68
coastline,multicycles,3
coastline,period_ns,8.68
coastline,power_mw,93.7412
coastline,setup_slack_ns,0.019408
coastline,synth_cells,132211
coastline,timed_endpoints,105864
coastline,wire_length_um,5.72662e+06
