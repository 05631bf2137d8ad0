name,figure,value
kaval_tdc,bench_frame_cycles,512
kaval_tdc,bench_latency_cycles,11
kaval_tdc,cell_area_um2,293529
kaval_tdc,core_area_um2,4.55285e+06
kaval_tdc,die_area_um2,4.57434e+06
kaval_tdc,excepted_endpoints,0
kaval_tdc,exceptions,2
kaval_tdc,hold_slack_ns,0.074818
kaval_tdc,period_ns,13.333
kaval_tdc,power_mw,126.652
kaval_tdc,setup_slack_ns,0.236797
kaval_tdc,synth_cells,11199
kaval_tdc,timed_endpoints,24198
kaval_tdc,wire_length_um,1.81866e+06
kaval_tdc-eco1,bench_frame_cycles,512
kaval_tdc-eco1,bench_latency_cycles,11
kaval_tdc-eco1,cell_area_um2,293529
kaval_tdc-eco1,core_area_um2,4.55285e+06
kaval_tdc-eco1,die_area_um2,4.57434e+06
kaval_tdc-eco1,excepted_endpoints,0
kaval_tdc-eco1,exceptions,2
kaval_tdc-eco1,hold_slack_ns,0.074818
kaval_tdc-eco1,period_ns,13.333
kaval_tdc-eco1,power_mw,126.657
kaval_tdc-eco1,setup_slack_ns,0.236797
kaval_tdc-eco1,synth_cells,11199
kaval_tdc-eco1,timed_endpoints,24198
kaval_tdc-eco1,wire_length_um,1.81866e+06
tdc_quadrant,bench_frame_cycles,512
tdc_quadrant,bench_latency_cycles,11
tdc_quadrant,cell_area_um2,257892
tdc_quadrant,core_area_um2,469542
tdc_quadrant,die_area_um2,483665
tdc_quadrant,excepted_endpoints,16
tdc_quadrant,exceptions,4
tdc_quadrant,hold_slack_ns,0.066846
tdc_quadrant,multicycles,3
tdc_quadrant,period_ns,13.333
tdc_quadrant,power_mw,9.33712
tdc_quadrant,setup_slack_ns,0.345562
tdc_quadrant,synth_cells,22290
tdc_quadrant,timed_endpoints,18920
tdc_quadrant,wire_length_um,866882
tdc_quadrant-eco1,bench_frame_cycles,512
tdc_quadrant-eco1,bench_latency_cycles,11
tdc_quadrant-eco1,cell_area_um2,257892
tdc_quadrant-eco1,core_area_um2,469542
tdc_quadrant-eco1,die_area_um2,483665
tdc_quadrant-eco1,excepted_endpoints,16
tdc_quadrant-eco1,exceptions,4
tdc_quadrant-eco1,hold_slack_ns,0.066231
tdc_quadrant-eco1,multicycles,3
tdc_quadrant-eco1,period_ns,13.333
tdc_quadrant-eco1,power_mw,9.33839
tdc_quadrant-eco1,setup_slack_ns,0.344508
tdc_quadrant-eco1,synth_cells,22302
tdc_quadrant-eco1,timed_endpoints,18924
tdc_quadrant-eco1,wire_length_um,870874
