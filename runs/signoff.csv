name,figure,value
kf_engine,bench_cycles,13624
kf_engine,bench_event_cycles,1008
kf_engine,bench_update_lanes,1
kf_engine,cell_area_um2,11581.8
kf_engine,core_area_um2,20067.9
kf_engine,die_area_um2,20176.4
kf_engine,excepted_endpoints,0
kf_engine,exceptions,2
kf_engine,hold_slack_ns,0.009098
kf_engine,period_ns,0.8911
kf_engine,power_mw,95.3353
kf_engine,setup_slack_ns,0.029267
kf_engine,synth_cells,58847
kf_engine,timed_endpoints,58500
kf_engine,wire_length_um,414327
kf_engine_eco,bench_cycles,13624
kf_engine_eco,bench_event_cycles,1008
kf_engine_eco,bench_update_lanes,1
kf_engine_eco,cell_area_um2,11667.1
kf_engine_eco,core_area_um2,20067.9
kf_engine_eco,die_area_um2,20176.4
kf_engine_eco,eco_changed_pct,0.666586
kf_engine_eco,excepted_endpoints,0
kf_engine_eco,exceptions,2
kf_engine_eco,hold_slack_ns,0.007805
kf_engine_eco,period_ns,0.8911
kf_engine_eco,power_mw,94.6578
kf_engine_eco,setup_slack_ns,0.019346
kf_engine_eco,synth_cells,60805
kf_engine_eco,timed_endpoints,58486
kf_engine_eco,wire_length_um,408643
kf_engine_lanes2,bench_cycles,7091
kf_engine_lanes2,bench_event_cycles,504
kf_engine_lanes2,bench_update_lanes,2
kf_engine_lanes2,cell_area_um2,18419.5
kf_engine_lanes2,core_area_um2,30025.2
kf_engine_lanes2,die_area_um2,30157.5
kf_engine_lanes2,excepted_endpoints,0
kf_engine_lanes2,exceptions,2
kf_engine_lanes2,hold_slack_ns,0.007682
kf_engine_lanes2,period_ns,0.8911
kf_engine_lanes2,power_mw,120.328
kf_engine_lanes2,setup_slack_ns,0.037916
kf_engine_lanes2,synth_cells,94906
kf_engine_lanes2,timed_endpoints,83370
kf_engine_lanes2,wire_length_um,681270
kf_engine_lp,bench_cycles,7091
kf_engine_lp,bench_event_cycles,504
kf_engine_lp,bench_update_lanes,2
kf_engine_lp,cell_area_um2,18019.5
kf_engine_lp,core_area_um2,29445.8
kf_engine_lp,die_area_um2,29576.6
kf_engine_lp,excepted_endpoints,0
kf_engine_lp,exceptions,2
kf_engine_lp,hold_slack_ns,0.009742
kf_engine_lp,period_ns,0.8911
kf_engine_lp,power_mw,118.635
kf_engine_lp,setup_slack_ns,0.021635
kf_engine_lp,synth_cells,93279
kf_engine_lp,timed_endpoints,83730
kf_engine_lp,wire_length_um,709809
kf_top,bench_cycles,21057
kf_top,bench_event_cycles,1008
kf_top,bench_update_lanes,1
kf_top,cell_area_um2,16294.8
kf_top,core_area_um2,123030
kf_top,die_area_um2,123298
kf_top,excepted_endpoints,202
kf_top,exceptions,11
kf_top,hold_slack_ns,0.007841
kf_top,lane_event_cycles,1008
kf_top,max_delays_ns,2.6736
kf_top,period_ns,0.8911
kf_top,power_mw,471.904
kf_top,setup_slack_ns,0.038831
kf_top,synth_cells,75417
kf_top,timed_endpoints,90536
kf_top,wire_length_um,815790
kf_top_eco,bench_cycles,21057
kf_top_eco,bench_event_cycles,1008
kf_top_eco,bench_update_lanes,1
kf_top_eco,cell_area_um2,15112.9
kf_top_eco,core_area_um2,123030
kf_top_eco,die_area_um2,123298
kf_top_eco,eco_changed_pct,0.207449
kf_top_eco,excepted_endpoints,202
kf_top_eco,exceptions,11
kf_top_eco,hold_slack_ns,0.007367
kf_top_eco,lane_event_cycles,1008
kf_top_eco,max_delays_ns,2.6736
kf_top_eco,period_ns,0.8911
kf_top_eco,power_mw,466.561
kf_top_eco,setup_slack_ns,0.019723
kf_top_eco,synth_cells,70623
kf_top_eco,timed_endpoints,82692
kf_top_eco,wire_length_um,778000
kf_top_lanes2,bench_cycles,11714
kf_top_lanes2,bench_event_cycles,504
kf_top_lanes2,bench_update_lanes,2
kf_top_lanes2,cell_area_um2,15513.1
kf_top_lanes2,core_area_um2,172146
kf_top_lanes2,die_area_um2,172463
kf_top_lanes2,excepted_endpoints,202
kf_top_lanes2,exceptions,11
kf_top_lanes2,hold_slack_ns,0.008531
kf_top_lanes2,lane_event_cycles,1008
kf_top_lanes2,max_delays_ns,2.6736
kf_top_lanes2,period_ns,0.8911
kf_top_lanes2,power_mw,564.354
kf_top_lanes2,setup_slack_ns,0.05111
kf_top_lanes2,synth_cells,75478
kf_top_lanes2,timed_endpoints,90536
kf_top_lanes2,wire_length_um,856492
kf_top_lp,bench_cycles,11714
kf_top_lp,bench_event_cycles,504
kf_top_lp,bench_update_lanes,2
kf_top_lp,cell_area_um2,16264.6
kf_top_lp,core_area_um2,169620
kf_top_lp,die_area_um2,169935
kf_top_lp,excepted_endpoints,202
kf_top_lp,exceptions,11
kf_top_lp,hold_slack_ns,0.012195
kf_top_lp,lane_event_cycles,1008
kf_top_lp,max_delays_ns,2.6736
kf_top_lp,period_ns,0.8911
kf_top_lp,power_mw,565.389
kf_top_lp,setup_slack_ns,0.027899
kf_top_lp,synth_cells,72496
kf_top_lp,timed_endpoints,90756
kf_top_lp,wire_length_um,1.04086e+06
