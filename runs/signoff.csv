name,figure,value
stpb_cluster,bench_dwords_per_kcycle,1000
stpb_cluster,cell_area_um2,1.27124e+06
stpb_cluster,core_area_um2,6.76372e+06
stpb_cluster,die_area_um2,6.99788e+06
stpb_cluster,excepted_endpoints,14
stpb_cluster,exceptions,6
stpb_cluster,hold_slack_ns,0.075595
stpb_cluster,max_delays_ns,39.999
stpb_cluster,period_ns,13.333
stpb_cluster,power_mw,152.004
stpb_cluster,setup_slack_ns,0.662742
stpb_cluster,synth_cells,69117
stpb_cluster,timed_endpoints,121323
stpb_cluster,wire_length_um,5.9678e+06
