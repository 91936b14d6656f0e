name,figure,value
exc_slice,bench_vector_cycles,128
exc_slice,cell_area_um2,3427.61
exc_slice,core_area_um2,9680.19
exc_slice,die_area_um2,9680.19
exc_slice,excepted_endpoints,0
exc_slice,exceptions,2
exc_slice,hold_slack_ns,0.003749
exc_slice,period_ns,1
exc_slice,power_mw,20.9897
exc_slice,setup_slack_ns,0.050704
exc_slice,synth_cells,20699
exc_slice,timed_endpoints,16668
exc_slice,wire_length_um,120184
