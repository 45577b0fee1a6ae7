name,figure,value
tof_ranging,bench_capture_cycles,4096
tof_ranging,bench_processing_cycles,417
tof_ranging,cell_area_um2,806283
tof_ranging,core_area_um2,2.62725e+06
tof_ranging,die_area_um2,2.69947e+06
tof_ranging,excepted_endpoints,3230
tof_ranging,exceptions,26
tof_ranging,hold_slack_ns,0.03962
tof_ranging,max_delays_ns,41.9
tof_ranging,period_ns,7.3
tof_ranging,power_mw,100.879
tof_ranging,setup_slack_ns,0.239141
tof_ranging,synth_cells,42762
tof_ranging,timed_endpoints,25330
tof_ranging,wire_length_um,2.59662e+06
tof_ranging-eco,bench_capture_cycles,4096
tof_ranging-eco,bench_processing_cycles,417
tof_ranging-eco,cell_area_um2,809270
tof_ranging-eco,core_area_um2,2.62725e+06
tof_ranging-eco,die_area_um2,2.69947e+06
tof_ranging-eco,excepted_endpoints,3294
tof_ranging-eco,exceptions,26
tof_ranging-eco,hold_slack_ns,0.039651
tof_ranging-eco,max_delays_ns,41.9
tof_ranging-eco,period_ns,7.3
tof_ranging-eco,power_mw,101.066
tof_ranging-eco,setup_slack_ns,0.038575
tof_ranging-eco,synth_cells,42897
tof_ranging-eco,timed_endpoints,25410
tof_ranging-eco,wire_length_um,2.62664e+06
tof_ranging_150mhz,bench_capture_cycles,4096
tof_ranging_150mhz,bench_processing_cycles,418
tof_ranging_150mhz,cell_area_um2,848366
tof_ranging_150mhz,core_area_um2,2.62725e+06
tof_ranging_150mhz,die_area_um2,2.69947e+06
tof_ranging_150mhz,excepted_endpoints,3294
tof_ranging_150mhz,exceptions,26
tof_ranging_150mhz,hold_slack_ns,0.027015
tof_ranging_150mhz,max_delays_ns,40.001
tof_ranging_150mhz,period_ns,6.667
tof_ranging_150mhz,power_mw,88.7176
tof_ranging_150mhz,setup_slack_ns,0.184296
tof_ranging_150mhz,synth_cells,43675
tof_ranging_150mhz,timed_endpoints,26721
tof_ranging_150mhz,wire_length_um,2.7939e+06
tof_ranging_compact,bench_capture_cycles,4096
tof_ranging_compact,bench_processing_cycles,417
tof_ranging_compact,cell_area_um2,804249
tof_ranging_compact,core_area_um2,2.35609e+06
tof_ranging_compact,die_area_um2,2.42951e+06
tof_ranging_compact,excepted_endpoints,3294
tof_ranging_compact,exceptions,26
tof_ranging_compact,hold_slack_ns,0.024154
tof_ranging_compact,max_delays_ns,41.9
tof_ranging_compact,period_ns,7.3
tof_ranging_compact,power_mw,99.6364
tof_ranging_compact,setup_slack_ns,0.080838
tof_ranging_compact,synth_cells,42897
tof_ranging_compact,timed_endpoints,25410
tof_ranging_compact,wire_length_um,2.84626e+06
