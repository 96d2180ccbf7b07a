name,figure,value
stpb_cluster,bench_dwords_per_kcycle,1000
stpb_cluster,cell_area_um2,1.26137e+06
stpb_cluster,core_area_um2,6.76372e+06
stpb_cluster,die_area_um2,6.99788e+06
stpb_cluster,excepted_endpoints,14
stpb_cluster,exceptions,6
stpb_cluster,hold_slack_ns,0.077961
stpb_cluster,max_delays_ns,39.999
stpb_cluster,period_ns,13.333
stpb_cluster,power_mw,151.948
stpb_cluster,setup_slack_ns,0.521034
stpb_cluster,synth_cells,69024
stpb_cluster,timed_endpoints,121005
stpb_cluster,wire_length_um,5.95911e+06
