name,figure,value
its_scrubber,bench_mac_engines,3
its_scrubber,bench_measure_from_ns,51156
its_scrubber,bench_measure_to_ns,115156
its_scrubber,bench_node_cycles,9.479
its_scrubber,bench_notice_cycles,4
its_scrubber,bench_ntc_ready_low_cycles,0
its_scrubber,bench_ntc_ready_low_pct,0
its_scrubber,bench_quarter_node_cycles,37.975
its_scrubber,bench_quarter_rate,37.938
its_scrubber,bench_verdict_latency,32
its_scrubber,cell_area_um2,2.50883e+06
its_scrubber,core_area_um2,6.29494e+06
its_scrubber,die_area_um2,6.51885e+06
its_scrubber,engine_node_cycles,28.437
its_scrubber,excepted_endpoints,1512
its_scrubber,exceptions,18
its_scrubber,hold_slack_ns,0.066744
its_scrubber,max_delays_ns,8
its_scrubber,period_ns,8
its_scrubber,power_mw,121.049
its_scrubber,setup_slack_ns,0.128796
its_scrubber,synth_cells,103765
its_scrubber,timed_endpoints,239485
its_scrubber,wire_length_um,1.06499e+07
its_scrubber_eco1,bench_mac_engines,3
its_scrubber_eco1,bench_measure_from_ns,51156
its_scrubber_eco1,bench_measure_to_ns,115156
its_scrubber_eco1,bench_node_cycles,9.479
its_scrubber_eco1,bench_notice_cycles,4
its_scrubber_eco1,bench_ntc_ready_low_cycles,0
its_scrubber_eco1,bench_ntc_ready_low_pct,0
its_scrubber_eco1,bench_quarter_node_cycles,37.975
its_scrubber_eco1,bench_quarter_rate,37.938
its_scrubber_eco1,bench_verdict_latency,32
its_scrubber_eco1,cell_area_um2,2.51252e+06
its_scrubber_eco1,core_area_um2,6.29494e+06
its_scrubber_eco1,die_area_um2,6.51885e+06
its_scrubber_eco1,engine_node_cycles,28.437
its_scrubber_eco1,excepted_endpoints,1512
its_scrubber_eco1,exceptions,18
its_scrubber_eco1,hold_slack_ns,0.066742
its_scrubber_eco1,max_delays_ns,8
its_scrubber_eco1,period_ns,8
its_scrubber_eco1,power_mw,121.067
its_scrubber_eco1,setup_slack_ns,0.128797
its_scrubber_eco1,synth_cells,103791
its_scrubber_eco1,timed_endpoints,239997
its_scrubber_eco1,wire_length_um,1.06658e+07
its_scrubber_eco2,bench_mac_engines,3
its_scrubber_eco2,bench_measure_from_ns,52540
its_scrubber_eco2,bench_measure_to_ns,116540
its_scrubber_eco2,bench_node_cycles,9.479
its_scrubber_eco2,bench_notice_cycles,4
its_scrubber_eco2,bench_ntc_ready_low_cycles,0
its_scrubber_eco2,bench_ntc_ready_low_pct,0
its_scrubber_eco2,bench_quarter_node_cycles,37.975
its_scrubber_eco2,bench_quarter_rate,37.938
its_scrubber_eco2,bench_verdict_latency,32
its_scrubber_eco2,cell_area_um2,2.55693e+06
its_scrubber_eco2,core_area_um2,6.29494e+06
its_scrubber_eco2,die_area_um2,6.51885e+06
its_scrubber_eco2,engine_node_cycles,28.437
its_scrubber_eco2,excepted_endpoints,1488
its_scrubber_eco2,exceptions,18
its_scrubber_eco2,hold_slack_ns,0.067834
its_scrubber_eco2,max_delays_ns,8
its_scrubber_eco2,period_ns,8
its_scrubber_eco2,power_mw,119.842
its_scrubber_eco2,setup_slack_ns,0.128796
its_scrubber_eco2,std_cell_power_mw,111.559
its_scrubber_eco2,synth_cells,103841
its_scrubber_eco2,timed_endpoints,239718
its_scrubber_eco2,wire_length_um,1.07196e+07
its_scrubber_eco3,bench_mac_engines,3
its_scrubber_eco3,bench_measure_from_ns,52540
its_scrubber_eco3,bench_measure_to_ns,116540
its_scrubber_eco3,bench_node_cycles,9.479
its_scrubber_eco3,bench_notice_cycles,4
its_scrubber_eco3,bench_ntc_ready_low_cycles,0
its_scrubber_eco3,bench_ntc_ready_low_pct,0
its_scrubber_eco3,bench_quarter_node_cycles,37.975
its_scrubber_eco3,bench_quarter_rate,37.938
its_scrubber_eco3,bench_verdict_latency,32
its_scrubber_eco3,cell_area_um2,2.55693e+06
its_scrubber_eco3,core_area_um2,6.29494e+06
its_scrubber_eco3,die_area_um2,6.51885e+06
its_scrubber_eco3,engine_node_cycles,28.437
its_scrubber_eco3,excepted_endpoints,1488
its_scrubber_eco3,exceptions,18
its_scrubber_eco3,hold_slack_ns,0.067834
its_scrubber_eco3,max_delays_ns,8
its_scrubber_eco3,period_ns,8
its_scrubber_eco3,power_mw,119.843
its_scrubber_eco3,setup_slack_ns,0.128796
its_scrubber_eco3,std_cell_power_mw,111.561
its_scrubber_eco3,synth_cells,103995
its_scrubber_eco3,timed_endpoints,239718
its_scrubber_eco3,wire_length_um,1.07226e+07
its_scrubber_eco4,bench_mac_engines,3
its_scrubber_eco4,bench_measure_from_ns,52540
its_scrubber_eco4,bench_measure_to_ns,116540
its_scrubber_eco4,bench_node_cycles,9.479
its_scrubber_eco4,bench_notice_cycles,4
its_scrubber_eco4,bench_ntc_ready_low_cycles,0
its_scrubber_eco4,bench_ntc_ready_low_pct,0
its_scrubber_eco4,bench_quarter_node_cycles,37.975
its_scrubber_eco4,bench_quarter_rate,37.938
its_scrubber_eco4,bench_verdict_latency,32
its_scrubber_eco4,cell_area_um2,2.55693e+06
its_scrubber_eco4,core_area_um2,6.29494e+06
its_scrubber_eco4,die_area_um2,6.51885e+06
its_scrubber_eco4,engine_node_cycles,28.437
its_scrubber_eco4,excepted_endpoints,1488
its_scrubber_eco4,exceptions,18
its_scrubber_eco4,hold_slack_ns,0.067834
its_scrubber_eco4,max_delays_ns,8
its_scrubber_eco4,period_ns,8
its_scrubber_eco4,power_mw,119.864
its_scrubber_eco4,setup_slack_ns,0.128796
its_scrubber_eco4,std_cell_power_mw,111.582
its_scrubber_eco4,synth_cells,103926
its_scrubber_eco4,timed_endpoints,239730
its_scrubber_eco4,wire_length_um,1.07235e+07
its_scrubber_spare,bench_mac_engines,3
its_scrubber_spare,bench_measure_from_ns,51156
its_scrubber_spare,bench_measure_to_ns,115156
its_scrubber_spare,bench_node_cycles,9.479
its_scrubber_spare,bench_notice_cycles,4
its_scrubber_spare,bench_ntc_ready_low_cycles,0
its_scrubber_spare,bench_ntc_ready_low_pct,0
its_scrubber_spare,bench_quarter_node_cycles,37.975
its_scrubber_spare,bench_quarter_rate,37.938
its_scrubber_spare,bench_verdict_latency,32
its_scrubber_spare,cell_area_um2,2.55693e+06
its_scrubber_spare,core_area_um2,6.29494e+06
its_scrubber_spare,die_area_um2,6.51885e+06
its_scrubber_spare,engine_node_cycles,28.437
its_scrubber_spare,excepted_endpoints,1512
its_scrubber_spare,exceptions,18
its_scrubber_spare,hold_slack_ns,0.066742
its_scrubber_spare,max_delays_ns,8
its_scrubber_spare,period_ns,8
its_scrubber_spare,power_mw,121.075
its_scrubber_spare,setup_slack_ns,0.128796
its_scrubber_spare,std_cell_power_mw,112.622
its_scrubber_spare,synth_cells,103791
its_scrubber_spare,timed_endpoints,239997
its_scrubber_spare,wire_length_um,1.07057e+07
its_scrubber_v2,bench_mac_engines,3
its_scrubber_v2,bench_measure_from_ns,51156
its_scrubber_v2,bench_measure_to_ns,115156
its_scrubber_v2,bench_node_cycles,9.479
its_scrubber_v2,bench_notice_cycles,4
its_scrubber_v2,bench_ntc_ready_low_cycles,0
its_scrubber_v2,bench_ntc_ready_low_pct,0
its_scrubber_v2,bench_quarter_node_cycles,37.975
its_scrubber_v2,bench_quarter_rate,37.938
its_scrubber_v2,bench_verdict_latency,32
its_scrubber_v2,cell_area_um2,2.49531e+06
its_scrubber_v2,core_area_um2,6.29494e+06
its_scrubber_v2,die_area_um2,6.51885e+06
its_scrubber_v2,engine_node_cycles,28.437
its_scrubber_v2,excepted_endpoints,1512
its_scrubber_v2,exceptions,18
its_scrubber_v2,hold_slack_ns,0.057958
its_scrubber_v2,max_delays_ns,8
its_scrubber_v2,period_ns,8
its_scrubber_v2,power_mw,120.909
its_scrubber_v2,setup_slack_ns,0.163364
its_scrubber_v2,std_cell_power_mw,112.461
its_scrubber_v2,synth_cells,103791
its_scrubber_v2,timed_endpoints,239997
its_scrubber_v2,wire_length_um,1.09985e+07
