name,figure,value
monarch_imd,bench_fullpel_cycles,64
monarch_imd,bench_lanes,4
monarch_imd,bench_subpel_cycles,92
monarch_imd,bench_superblock_cycles,23599
monarch_imd,cell_area_um2,12300.8
monarch_imd,core_area_um2,45489.4
monarch_imd,die_area_um2,46441.5
monarch_imd,excepted_endpoints,8
monarch_imd,exceptions,7
monarch_imd,fullpel_lane_cycles,256
monarch_imd,hold_slack_ns,0.006536
monarch_imd,max_delays_ns,2.727
monarch_imd,period_ns,0.909
monarch_imd,power_mw,98.083
monarch_imd,setup_slack_ns,0.006598
monarch_imd,subpel_lane_cycles,368
monarch_imd,synth_cells,93324
monarch_imd,timed_endpoints,48378
monarch_imd,wire_length_um,683614
monarch_imd_1200,bench_fullpel_cycles,64
monarch_imd_1200,bench_lanes,4
monarch_imd_1200,bench_subpel_cycles,92
monarch_imd_1200,bench_superblock_cycles,23599
monarch_imd_1200,cell_area_um2,12555.4
monarch_imd_1200,core_area_um2,45489.4
monarch_imd_1200,die_area_um2,46441.5
monarch_imd_1200,excepted_endpoints,1442
monarch_imd_1200,exceptions,11
monarch_imd_1200,fullpel_lane_cycles,256
monarch_imd_1200,hold_slack_ns,0.008451
monarch_imd_1200,max_delays_ns,7.499
monarch_imd_1200,period_ns,0.833
monarch_imd_1200,power_mw,107.337
monarch_imd_1200,setup_slack_ns,-0.012011
monarch_imd_1200,subpel_lane_cycles,368
monarch_imd_1200,synth_cells,92980
monarch_imd_1200,timed_endpoints,48368
monarch_imd_1200,wire_length_um,667167
