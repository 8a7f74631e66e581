name,figure,value
slice,bench_decision_cycles,290
slice,cell_area_um2,9464.13
slice,core_area_um2,20228.8
slice,die_area_um2,20865.3
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.0133
slice,period_ns,0.740741
slice,power_mw,56.7072
slice,setup_slack_ns,0.015662
slice,synth_cells,53044
slice,timed_endpoints,39664
slice,wire_length_um,297483
