name,figure,value
veery_pf,bench_cycles,5094
veery_pf,bench_hit_latency_cycles,9
veery_pf,bench_issue_per_cycle,2
veery_pf,bench_train_per_cycle,1
veery_pf,cell_area_um2,10047.6
veery_pf,core_area_um2,32519.2
veery_pf,die_area_um2,34506.8
veery_pf,die_aspect,4
veery_pf,excepted_endpoints,552
veery_pf,exceptions,10
veery_pf,hold_slack_ns,0.002787
veery_pf,max_delays_ns,15.176
veery_pf,period_ns,1.176
veery_pf,power_mw,85.071
veery_pf,setup_slack_ns,0.003783
veery_pf,synth_cells,64524
veery_pf,timed_endpoints,38780
veery_pf,wire_length_um,844709
veery_pf_b0,bench_cycles,5094
veery_pf_b0,bench_hit_latency_cycles,9
veery_pf_b0,bench_issue_per_cycle,2
veery_pf_b0,bench_train_per_cycle,1
veery_pf_b0,cell_area_um2,10201.8
veery_pf_b0,core_area_um2,32519.2
veery_pf_b0,die_area_um2,34506.8
veery_pf_b0,die_aspect,4
veery_pf_b0,excepted_endpoints,552
veery_pf_b0,exceptions,10
veery_pf_b0,hold_slack_ns,0.007079
veery_pf_b0,max_delays_ns,15.176
veery_pf_b0,period_ns,1.176
veery_pf_b0,power_mw,85.1896
veery_pf_b0,setup_slack_ns,0.004738
veery_pf_b0,synth_cells,64524
veery_pf_b0,timed_endpoints,38780
veery_pf_b0,wire_length_um,845992
