name,figure,value
jimma_tiler,bench_appends_per_cycle,4
jimma_tiler,bench_cycles,8910
jimma_tiler,bench_readout_per_cycle,0.997
jimma_tiler,cell_area_um2,4549.76
jimma_tiler,core_area_um2,55628.9
jimma_tiler,die_area_um2,55918.6
jimma_tiler,excepted_endpoints,472
jimma_tiler,exceptions,7
jimma_tiler,hold_slack_ns,0.00654
jimma_tiler,max_delays_ns,1
jimma_tiler,period_ns,1.06667
jimma_tiler,power_mw,183.34
jimma_tiler,setup_slack_ns,0.011605
jimma_tiler,synth_cells,29738
jimma_tiler,timed_endpoints,27857
jimma_tiler,wire_length_um,232435
jimma_tiler_1067,bench_appends_per_cycle,4
jimma_tiler_1067,bench_cycles,8896
jimma_tiler_1067,bench_readout_per_cycle,0.997
jimma_tiler_1067,cell_area_um2,4827.66
jimma_tiler_1067,core_area_um2,55628.9
jimma_tiler_1067,die_area_um2,55918.6
jimma_tiler_1067,excepted_endpoints,508
jimma_tiler_1067,exceptions,9
jimma_tiler_1067,hold_slack_ns,0.008426
jimma_tiler_1067,max_delays_ns,0.9
jimma_tiler_1067,multicycles,21
jimma_tiler_1067,period_ns,0.9375
jimma_tiler_1067,power_mw,209.419
jimma_tiler_1067,setup_slack_ns,0.019398
jimma_tiler_1067,synth_cells,29738
jimma_tiler_1067,timed_endpoints,28337
jimma_tiler_1067,wire_length_um,250274
jimma_tiler_1067_eco,bench_appends_per_cycle,4
jimma_tiler_1067_eco,bench_cycles,8896
jimma_tiler_1067_eco,bench_readout_per_cycle,0.997
jimma_tiler_1067_eco,cell_area_um2,4827.66
jimma_tiler_1067_eco,core_area_um2,55628.9
jimma_tiler_1067_eco,die_area_um2,55918.6
jimma_tiler_1067_eco,excepted_endpoints,508
jimma_tiler_1067_eco,exceptions,9
jimma_tiler_1067_eco,hold_slack_ns,0.008426
jimma_tiler_1067_eco,max_delays_ns,0.9
jimma_tiler_1067_eco,multicycles,21
jimma_tiler_1067_eco,period_ns,0.9375
jimma_tiler_1067_eco,power_mw,209.574
jimma_tiler_1067_eco,setup_slack_ns,0.019398
jimma_tiler_1067_eco,synth_cells,29738
jimma_tiler_1067_eco,timed_endpoints,28337
jimma_tiler_1067_eco,wire_length_um,250274
jimma_tiler_eco,bench_appends_per_cycle,4
jimma_tiler_eco,bench_cycles,8910
jimma_tiler_eco,bench_readout_per_cycle,0.997
jimma_tiler_eco,cell_area_um2,4549.76
jimma_tiler_eco,core_area_um2,55628.9
jimma_tiler_eco,die_area_um2,55918.6
jimma_tiler_eco,excepted_endpoints,472
jimma_tiler_eco,exceptions,7
jimma_tiler_eco,hold_slack_ns,0.00654
jimma_tiler_eco,max_delays_ns,1
jimma_tiler_eco,period_ns,1.06667
jimma_tiler_eco,power_mw,183.599
jimma_tiler_eco,setup_slack_ns,0.011605
jimma_tiler_eco,synth_cells,29738
jimma_tiler_eco,timed_endpoints,27857
jimma_tiler_eco,wire_length_um,232435
tiler_slice,bench_appends_per_cycle,4
tiler_slice,bench_cycles,8910
tiler_slice,bench_readout_per_cycle,0.997
tiler_slice,cell_area_um2,3684.28
tiler_slice,core_area_um2,9212.23
tiler_slice,die_area_um2,9263.55
tiler_slice,excepted_endpoints,548
tiler_slice,exceptions,7
tiler_slice,hold_slack_ns,0.004956
tiler_slice,max_delays_ns,1
tiler_slice,period_ns,1.06667
tiler_slice,power_mw,37.9812
tiler_slice,setup_slack_ns,0.017074
tiler_slice,synth_cells,20701
tiler_slice,timed_endpoints,21879
tiler_slice,wire_length_um,171838
tiler_slice_1067,bench_appends_per_cycle,4
tiler_slice_1067,bench_cycles,8896
tiler_slice_1067,bench_readout_per_cycle,0.997
tiler_slice_1067,cell_area_um2,3835.78
tiler_slice_1067,core_area_um2,9212.23
tiler_slice_1067,die_area_um2,9263.55
tiler_slice_1067,excepted_endpoints,548
tiler_slice_1067,exceptions,7
tiler_slice_1067,hold_slack_ns,0.004548
tiler_slice_1067,max_delays_ns,0.9
tiler_slice_1067,period_ns,0.9375
tiler_slice_1067,power_mw,43.3508
tiler_slice_1067,setup_slack_ns,0.025177
tiler_slice_1067,synth_cells,20701
tiler_slice_1067,timed_endpoints,22239
tiler_slice_1067,wire_length_um,177413
tiler_slice_1067_eco,bench_appends_per_cycle,4
tiler_slice_1067_eco,bench_cycles,8896
tiler_slice_1067_eco,bench_readout_per_cycle,0.997
tiler_slice_1067_eco,cell_area_um2,3835.78
tiler_slice_1067_eco,core_area_um2,9212.23
tiler_slice_1067_eco,die_area_um2,9263.55
tiler_slice_1067_eco,excepted_endpoints,548
tiler_slice_1067_eco,exceptions,7
tiler_slice_1067_eco,hold_slack_ns,0.004123
tiler_slice_1067_eco,max_delays_ns,0.9
tiler_slice_1067_eco,period_ns,0.9375
tiler_slice_1067_eco,power_mw,43.3757
tiler_slice_1067_eco,setup_slack_ns,0.016731
tiler_slice_1067_eco,synth_cells,20685
tiler_slice_1067_eco,timed_endpoints,22267
tiler_slice_1067_eco,wire_length_um,180774
tiler_slice_eco,bench_appends_per_cycle,4
tiler_slice_eco,bench_cycles,8910
tiler_slice_eco,bench_readout_per_cycle,0.997
tiler_slice_eco,cell_area_um2,3700.65
tiler_slice_eco,core_area_um2,9212.23
tiler_slice_eco,die_area_um2,9263.55
tiler_slice_eco,excepted_endpoints,548
tiler_slice_eco,exceptions,7
tiler_slice_eco,hold_slack_ns,0.005133
tiler_slice_eco,max_delays_ns,1
tiler_slice_eco,period_ns,1.06667
tiler_slice_eco,power_mw,38.0311
tiler_slice_eco,setup_slack_ns,0.011383
tiler_slice_eco,synth_cells,20685
tiler_slice_eco,timed_endpoints,21949
tiler_slice_eco,wire_length_um,174611
