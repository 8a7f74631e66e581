name,figure,value
slice,bench_decision_cycles,290
slice,cell_area_um2,9460.92
slice,core_area_um2,20228.8
slice,die_area_um2,20865.3
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.013716
slice,period_ns,0.740741
slice,power_mw,56.7561
slice,setup_slack_ns,0.023158
slice,synth_cells,53044
slice,timed_endpoints,39664
slice,wire_length_um,296607
slice_b0,bench_decision_cycles,290
slice_b0,cell_area_um2,9544.11
slice_b0,core_area_um2,20228.8
slice_b0,die_area_um2,20865.3
slice_b0,excepted_endpoints,0
slice_b0,exceptions,4
slice_b0,hold_slack_ns,0.010277
slice_b0,period_ns,0.740741
slice_b0,power_mw,56.8836
slice_b0,setup_slack_ns,0.023104
slice_b0,synth_cells,53044
slice_b0,timed_endpoints,39664
slice_b0,wire_length_um,297909
top,bench_decision_cycles,290
top,cell_area_um2,10171.3
top,core_area_um2,115660
top,die_area_um2,115815
top,excepted_endpoints,748
top,exceptions,13
top,hold_slack_ns,0.014131
top,max_delays_ns,9.22222
top,period_ns,0.740741
top,power_mw,253.202
top,setup_slack_ns,0.01017
top,synth_cells,48482
top,timed_endpoints,39686
top,wire_length_um,1.06135e+06
top_b0,bench_decision_cycles,290
top_b0,cell_area_um2,10191.3
top_b0,core_area_um2,115660
top_b0,die_area_um2,115815
top_b0,excepted_endpoints,748
top_b0,exceptions,13
top_b0,hold_slack_ns,0.010098
top_b0,max_delays_ns,9.22222
top_b0,period_ns,0.740741
top_b0,power_mw,253.714
top_b0,setup_slack_ns,0.012042
top_b0,synth_cells,48482
top_b0,timed_endpoints,39686
top_b0,wire_length_um,1.06169e+06
