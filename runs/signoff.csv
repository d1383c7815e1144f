name,figure,value
ais_detector,array_work_cycles,4456
ais_detector,bench_array_cells,8
ais_detector,bench_array_cycles,557
ais_detector,bench_beat_cycles,16
ais_detector,bench_desc_latency,692
ais_detector,cell_area_um2,826301
ais_detector,core_area_um2,3.90479e+06
ais_detector,die_area_um2,3.95659e+06
ais_detector,excepted_endpoints,4100
ais_detector,exceptions,10
ais_detector,hold_slack_ns,-0.001761
ais_detector,latency_work_cycles,5536
ais_detector,max_delays_ns,10
ais_detector,period_ns,12.5
ais_detector,power_mw,104.539
ais_detector,setup_slack_ns,0.30178
ais_detector,synth_cells,60842
ais_detector,timed_endpoints,59052
ais_detector,wire_length_um,4.01585e+06
