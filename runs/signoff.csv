name,figure,value
slice,bench_decision_cycles,290
slice,cell_area_um2,9322.5
slice,core_area_um2,20225.2
slice,die_area_um2,20861
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.013481
slice,period_ns,0.740741
slice,power_mw,56.1572
slice,setup_slack_ns,0.019343
slice,synth_cells,53044
slice,timed_endpoints,39664
slice,wire_length_um,296576
