name,figure,value
slice,bench_decision_cycles,290
slice,cell_area_um2,9605.17
slice,core_area_um2,20228.8
slice,die_area_um2,20865.3
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.013264
slice,period_ns,0.740741
slice,power_mw,56.7851
slice,setup_slack_ns,0.021903
slice,synth_cells,53044
slice,timed_endpoints,39664
slice,wire_length_um,297311
slice_b0,bench_decision_cycles,290
slice_b0,cell_area_um2,9682.87
slice_b0,core_area_um2,20228.8
slice_b0,die_area_um2,20865.3
slice_b0,excepted_endpoints,0
slice_b0,exceptions,4
slice_b0,hold_slack_ns,0.010302
slice_b0,period_ns,0.740741
slice_b0,power_mw,56.8956
slice_b0,setup_slack_ns,0.021953
slice_b0,synth_cells,53044
slice_b0,timed_endpoints,39664
slice_b0,wire_length_um,298486
top,bench_decision_cycles,290
top,cell_area_um2,10307.4
top,core_area_um2,115660
top,die_area_um2,115815
top,excepted_endpoints,752
top,exceptions,13
top,hold_slack_ns,0.00726
top,max_delays_ns,9.22222
top,period_ns,0.740741
top,power_mw,253.536
top,setup_slack_ns,0.00404
top,synth_cells,45869
top,timed_endpoints,39698
top,wire_length_um,1.08148e+06
top_b0,bench_decision_cycles,290
top_b0,cell_area_um2,10339.8
top_b0,core_area_um2,115660
top_b0,die_area_um2,115815
top_b0,excepted_endpoints,752
top_b0,exceptions,13
top_b0,hold_slack_ns,0.01036
top_b0,max_delays_ns,9.22222
top_b0,period_ns,0.740741
top_b0,power_mw,253.985
top_b0,setup_slack_ns,0.00431
top_b0,synth_cells,45869
top_b0,timed_endpoints,39698
top_b0,wire_length_um,1.08188e+06
