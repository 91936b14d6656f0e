name,figure,value
exc_slice,bench_vector_cycles,128
exc_slice,cell_area_um2,3125.5
exc_slice,core_area_um2,9680.19
exc_slice,die_area_um2,9680.19
exc_slice,excepted_endpoints,0
exc_slice,exceptions,2
exc_slice,hold_slack_ns,0.004192
exc_slice,period_ns,1
exc_slice,power_mw,19.0954
exc_slice,setup_slack_ns,0.070353
exc_slice,synth_cells,16531
exc_slice,timed_endpoints,16844
exc_slice,wire_length_um,121044
exc_slice_eco,bench_vector_cycles,128
exc_slice_eco,cell_area_um2,3396.62
exc_slice_eco,core_area_um2,9680.19
exc_slice_eco,die_area_um2,9680.19
exc_slice_eco,excepted_endpoints,0
exc_slice_eco,exceptions,2
exc_slice_eco,hold_slack_ns,0.013292
exc_slice_eco,period_ns,1
exc_slice_eco,power_mw,19.6392
exc_slice_eco,setup_slack_ns,0.051398
exc_slice_eco,synth_cells,18216
exc_slice_eco,timed_endpoints,17884
exc_slice_eco,wire_length_um,137947
exc_top,bench_vector_cycles,128
exc_top,cell_area_um2,2661.56
exc_top,core_area_um2,101726
exc_top,die_area_um2,101726
exc_top,excepted_endpoints,0
exc_top,exceptions,2
exc_top,hold_slack_ns,0.008831
exc_top,period_ns,1
exc_top,power_mw,171.857
exc_top,setup_slack_ns,0.096746
exc_top,synth_cells,10038
exc_top,timed_endpoints,19586
exc_top,wire_length_um,378088
exc_top_eco,bench_vector_cycles,128
exc_top_eco,cell_area_um2,2661.56
exc_top_eco,core_area_um2,101726
exc_top_eco,die_area_um2,101726
exc_top_eco,excepted_endpoints,0
exc_top_eco,exceptions,2
exc_top_eco,hold_slack_ns,0.008831
exc_top_eco,period_ns,1
exc_top_eco,power_mw,176.208
exc_top_eco,setup_slack_ns,0.096746
exc_top_eco,synth_cells,10038
exc_top_eco,timed_endpoints,19586
exc_top_eco,wire_length_um,378088
