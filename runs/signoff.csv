name,figure,value
tof_ranging,bench_capture_cycles,4096
tof_ranging,bench_processing_cycles,351
tof_ranging,cell_area_um2,892779
tof_ranging,core_area_um2,2.74707e+06
tof_ranging,die_area_um2,2.8209e+06
tof_ranging,excepted_endpoints,3230
tof_ranging,exceptions,26
tof_ranging,hold_slack_ns,0.047206
tof_ranging,max_delays_ns,41.9
tof_ranging,period_ns,7.3
tof_ranging,power_mw,102.232
tof_ranging,setup_slack_ns,0.200528
tof_ranging,synth_cells,48140
tof_ranging,timed_endpoints,26650
tof_ranging,wire_length_um,2.89636e+06
