name,figure,value
exc_slice,bench_vector_cycles,128
exc_slice,cell_area_um2,3141.57
exc_slice,core_area_um2,7525.35
exc_slice,die_area_um2,9153.21
exc_slice,excepted_endpoints,0
exc_slice,exceptions,2
exc_slice,hold_slack_ns,0.008707
exc_slice,period_ns,1
exc_slice,power_mw,18.8703
exc_slice,setup_slack_ns,0.072363
exc_slice,synth_cells,16531
exc_slice,timed_endpoints,16844
exc_slice,wire_length_um,121234
exc_slice_1g25,bench_vector_cycles,128
exc_slice_1g25,cell_area_um2,3569.84
exc_slice_1g25,core_area_um2,9882.91
exc_slice_1g25,die_area_um2,9882.91
exc_slice_1g25,excepted_endpoints,0
exc_slice_1g25,exceptions,2
exc_slice_1g25,hold_slack_ns,0.006945
exc_slice_1g25,period_ns,0.8
exc_slice_1g25,power_mw,23.9912
exc_slice_1g25,setup_slack_ns,0.056337
exc_slice_1g25,synth_cells,19477
exc_slice_1g25,timed_endpoints,17940
exc_slice_1g25,wire_length_um,137440
exc_slice_eco,bench_vector_cycles,128
exc_slice_eco,cell_area_um2,3412.65
exc_slice_eco,core_area_um2,7525.35
exc_slice_eco,die_area_um2,9153.21
exc_slice_eco,excepted_endpoints,0
exc_slice_eco,exceptions,2
exc_slice_eco,hold_slack_ns,0.01284
exc_slice_eco,period_ns,1
exc_slice_eco,power_mw,19.425
exc_slice_eco,setup_slack_ns,0.0472
exc_slice_eco,synth_cells,18216
exc_slice_eco,timed_endpoints,17884
exc_slice_eco,wire_length_um,136839
exc_slice_strip,bench_vector_cycles,128
exc_slice_strip,cell_area_um2,3220.65
exc_slice_strip,core_area_um2,9161.72
exc_slice_strip,die_area_um2,9161.72
exc_slice_strip,excepted_endpoints,0
exc_slice_strip,exceptions,2
exc_slice_strip,hold_slack_ns,0.012559
exc_slice_strip,period_ns,1
exc_slice_strip,power_mw,18.7402
exc_slice_strip,setup_slack_ns,0.061715
exc_slice_strip,synth_cells,16606
exc_slice_strip,timed_endpoints,16864
exc_slice_strip,wire_length_um,142157
exc_slice_strip_eco,bench_vector_cycles,128
exc_slice_strip_eco,cell_area_um2,3489.27
exc_slice_strip_eco,core_area_um2,9161.72
exc_slice_strip_eco,die_area_um2,9161.72
exc_slice_strip_eco,excepted_endpoints,0
exc_slice_strip_eco,exceptions,2
exc_slice_strip_eco,hold_slack_ns,0.013189
exc_slice_strip_eco,period_ns,1
exc_slice_strip_eco,power_mw,19.2802
exc_slice_strip_eco,setup_slack_ns,0.036608
exc_slice_strip_eco,synth_cells,18188
exc_slice_strip_eco,timed_endpoints,17904
exc_slice_strip_eco,wire_length_um,155197
exc_slice_strip_meco,bench_vector_cycles,128
exc_slice_strip_meco,cell_area_um2,3489.27
exc_slice_strip_meco,core_area_um2,9161.72
exc_slice_strip_meco,die_area_um2,9161.72
exc_slice_strip_meco,excepted_endpoints,0
exc_slice_strip_meco,exceptions,2
exc_slice_strip_meco,hold_slack_ns,0.013189
exc_slice_strip_meco,period_ns,1
exc_slice_strip_meco,power_mw,19.2808
exc_slice_strip_meco,setup_slack_ns,0.035942
exc_slice_strip_meco,synth_cells,17999
exc_slice_strip_meco,timed_endpoints,17908
exc_slice_strip_meco,wire_length_um,155323
exc_top,bench_vector_cycles,128
exc_top,cell_area_um2,2566.72
exc_top,core_area_um2,97455.1
exc_top,die_area_um2,97455.1
exc_top,excepted_endpoints,0
exc_top,exceptions,2
exc_top,hold_slack_ns,0.009202
exc_top,period_ns,1
exc_top,power_mw,169.958
exc_top,setup_slack_ns,0.053757
exc_top,synth_cells,9969
exc_top,timed_endpoints,19586
exc_top,wire_length_um,382854
exc_top_1g25,bench_vector_cycles,128
exc_top_1g25,cell_area_um2,2802.47
exc_top_1g25,core_area_um2,108534
exc_top_1g25,die_area_um2,108534
exc_top_1g25,excepted_endpoints,8
exc_top_1g25,exceptions,4
exc_top_1g25,hold_slack_ns,0.004141
exc_top_1g25,period_ns,0.8
exc_top_1g25,power_mw,216.443
exc_top_1g25,setup_slack_ns,0.026591
exc_top_1g25,synth_cells,10259
exc_top_1g25,timed_endpoints,19582
exc_top_1g25,wire_length_um,464437
exc_top_eco,bench_vector_cycles,128
exc_top_eco,cell_area_um2,2566.72
exc_top_eco,core_area_um2,97455.1
exc_top_eco,die_area_um2,97455.1
exc_top_eco,excepted_endpoints,0
exc_top_eco,exceptions,2
exc_top_eco,hold_slack_ns,0.009202
exc_top_eco,period_ns,1
exc_top_eco,power_mw,174.395
exc_top_eco,setup_slack_ns,0.053757
exc_top_eco,synth_cells,9969
exc_top_eco,timed_endpoints,19586
exc_top_eco,wire_length_um,382854
exc_top_strip,bench_vector_cycles,128
exc_top_strip,cell_area_um2,2781.06
exc_top_strip,core_area_um2,101206
exc_top_strip,die_area_um2,101206
exc_top_strip,excepted_endpoints,0
exc_top_strip,exceptions,2
exc_top_strip,hold_slack_ns,0.008203
exc_top_strip,period_ns,1
exc_top_strip,power_mw,169.482
exc_top_strip,setup_slack_ns,0.094727
exc_top_strip,synth_cells,9969
exc_top_strip,timed_endpoints,19586
exc_top_strip,wire_length_um,449748
exc_top_strip_eco,bench_vector_cycles,128
exc_top_strip_eco,cell_area_um2,2781.06
exc_top_strip_eco,core_area_um2,101206
exc_top_strip_eco,die_area_um2,101206
exc_top_strip_eco,excepted_endpoints,0
exc_top_strip_eco,exceptions,2
exc_top_strip_eco,hold_slack_ns,0.008203
exc_top_strip_eco,period_ns,1
exc_top_strip_eco,power_mw,173.803
exc_top_strip_eco,setup_slack_ns,0.088115
exc_top_strip_eco,synth_cells,9969
exc_top_strip_eco,timed_endpoints,19586
exc_top_strip_eco,wire_length_um,449748
exc_top_strip_meco,bench_vector_cycles,128
exc_top_strip_meco,cell_area_um2,2781.06
exc_top_strip_meco,core_area_um2,101206
exc_top_strip_meco,die_area_um2,101206
exc_top_strip_meco,excepted_endpoints,0
exc_top_strip_meco,exceptions,2
exc_top_strip_meco,hold_slack_ns,0.008203
exc_top_strip_meco,period_ns,1
exc_top_strip_meco,power_mw,173.809
exc_top_strip_meco,setup_slack_ns,0.08683
exc_top_strip_meco,synth_cells,10023
exc_top_strip_meco,timed_endpoints,19590
exc_top_strip_meco,wire_length_um,450317
