name,figure,value
ais_detector,array_work_cycles,4456
ais_detector,bench_array_cells,8
ais_detector,bench_array_cycles,557
ais_detector,bench_beat_cycles,16
ais_detector,bench_desc_latency,692
ais_detector,cell_area_um2,817977
ais_detector,core_area_um2,3.90264e+06
ais_detector,die_area_um2,3.95442e+06
ais_detector,excepted_endpoints,4100
ais_detector,exceptions,10
ais_detector,hold_slack_ns,0.100624
ais_detector,latency_work_cycles,5536
ais_detector,max_delays_ns,10
ais_detector,period_ns,12.5
ais_detector,power_mw,103.894
ais_detector,setup_slack_ns,-2.99243
ais_detector,synth_cells,60484
ais_detector,timed_endpoints,59092
ais_detector,wire_length_um,4.05191e+06
