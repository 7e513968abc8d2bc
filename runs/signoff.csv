name,figure,value
kf_engine,bench_cycles,21057
kf_engine,bench_event_cycles,1008
kf_engine,bench_update_lanes,1
kf_engine,cell_area_um2,11584.1
kf_engine,core_area_um2,18748.9
kf_engine,die_area_um2,18853.7
kf_engine,excepted_endpoints,0
kf_engine,exceptions,2
kf_engine,hold_slack_ns,0.002552
kf_engine,period_ns,0.8911
kf_engine,power_mw,86.8981
kf_engine,setup_slack_ns,0.02579
kf_engine,synth_cells,60805
kf_engine,timed_endpoints,58486
kf_engine,wire_length_um,417681
