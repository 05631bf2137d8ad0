name,figure,value
kaval_tdc,bench_frame_cycles,512
kaval_tdc,bench_latency_cycles,11
kaval_tdc,cell_area_um2,286225
kaval_tdc,core_area_um2,4.55285e+06
kaval_tdc,die_area_um2,4.57434e+06
kaval_tdc,excepted_endpoints,0
kaval_tdc,exceptions,2
kaval_tdc,hold_slack_ns,0.078568
kaval_tdc,period_ns,13.333
kaval_tdc,power_mw,126.655
kaval_tdc,setup_slack_ns,0.168825
kaval_tdc,synth_cells,11077
kaval_tdc,timed_endpoints,24198
kaval_tdc,wire_length_um,1.82995e+06
tdc_quadrant,bench_frame_cycles,512
tdc_quadrant,bench_latency_cycles,11
tdc_quadrant,cell_area_um2,256906
tdc_quadrant,core_area_um2,469542
tdc_quadrant,die_area_um2,483665
tdc_quadrant,excepted_endpoints,16
tdc_quadrant,exceptions,4
tdc_quadrant,hold_slack_ns,0.049391
tdc_quadrant,multicycles,3
tdc_quadrant,period_ns,13.333
tdc_quadrant,power_mw,9.33583
tdc_quadrant,setup_slack_ns,0.357627
tdc_quadrant,synth_cells,22290
tdc_quadrant,timed_endpoints,18920
tdc_quadrant,wire_length_um,866291
