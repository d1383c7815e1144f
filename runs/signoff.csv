name,figure,value
ais_detector,array_work_cycles,4448
ais_detector,bench_array_cells,8
ais_detector,bench_array_cycles,556
ais_detector,bench_beat_cycles,16
ais_detector,bench_desc_latency,692
ais_detector,cell_area_um2,819442
ais_detector,core_area_um2,3.90336e+06
ais_detector,die_area_um2,3.95515e+06
ais_detector,excepted_endpoints,4100
ais_detector,exceptions,10
ais_detector,hold_slack_ns,0.098569
ais_detector,latency_work_cycles,5536
ais_detector,max_delays_ns,10
ais_detector,period_ns,12.5
ais_detector,power_mw,107.308
ais_detector,setup_slack_ns,-0.251928
ais_detector,synth_cells,60653
ais_detector,timed_endpoints,59084
ais_detector,wire_length_um,3.92399e+06
