name,figure,value
crx_lane,bench_carrier_loop_cycles,8
crx_lane,bench_pol_symbols_per_cycle,4
crx_lane,bench_tap_loop_cycles,11
crx_lane,cell_area_um2,3336.15
crx_lane,core_area_um2,9902.74
crx_lane,die_area_um2,10377.5
crx_lane,excepted_endpoints,0
crx_lane,exceptions,1
crx_lane,hold_slack_ns,0.00838
crx_lane,period_ns,0.909
crx_lane,power_mw,28.9672
crx_lane,setup_slack_ns,0.011557
crx_lane,synth_cells,21710
crx_lane,timed_endpoints,7984
crx_lane,wire_length_um,127553
crx_lane_B,bench_carrier_loop_cycles,8
crx_lane_B,bench_pol_symbols_per_cycle,4
crx_lane_B,bench_tap_loop_cycles,11
crx_lane_B,cell_area_um2,3336.15
crx_lane_B,core_area_um2,9902.74
crx_lane_B,die_area_um2,10377.5
crx_lane_B,excepted_endpoints,0
crx_lane_B,exceptions,1
crx_lane_B,hold_slack_ns,0.00838
crx_lane_B,period_ns,0.909
crx_lane_B,power_mw,28.9672
crx_lane_B,setup_slack_ns,0.011557
crx_lane_B,synth_cells,21710
crx_lane_B,timed_endpoints,7984
crx_lane_B,wire_length_um,127553
crx_lane_C,bench_carrier_loop_cycles,8
crx_lane_C,bench_pol_symbols_per_cycle,4
crx_lane_C,bench_tap_loop_cycles,11
crx_lane_C,cell_area_um2,3343.14
crx_lane_C,core_area_um2,9902.74
crx_lane_C,die_area_um2,10377.5
crx_lane_C,excepted_endpoints,0
crx_lane_C,exceptions,1
crx_lane_C,hold_slack_ns,0.00825
crx_lane_C,period_ns,0.909
crx_lane_C,power_mw,29.0262
crx_lane_C,setup_slack_ns,0.008847
crx_lane_C,synth_cells,21963
crx_lane_C,timed_endpoints,7984
crx_lane_C,wire_length_um,130036
crx_top,bench_carrier_loop_cycles,8
crx_top,bench_pol_symbols_per_cycle,4
crx_top,bench_tap_loop_cycles,11
crx_top,cell_area_um2,4973.5
crx_top,core_area_um2,65260.1
crx_top,die_area_um2,66399.7
crx_top,excepted_endpoints,1152
crx_top,exceptions,15
crx_top,hold_slack_ns,0.004128
crx_top,max_delays_ns,10.909
crx_top,period_ns,0.909
crx_top,power_mw,155.225
crx_top,setup_slack_ns,0.004319
crx_top,synth_cells,31999
crx_top,timed_endpoints,19590
crx_top,wire_length_um,363753
crx_top_B,bench_carrier_loop_cycles,8
crx_top_B,bench_pol_symbols_per_cycle,4
crx_top_B,bench_tap_loop_cycles,11
crx_top_B,cell_area_um2,5009.1
crx_top_B,core_area_um2,65260.1
crx_top_B,die_area_um2,66399.7
crx_top_B,excepted_endpoints,1176
crx_top_B,exceptions,15
crx_top_B,hold_slack_ns,0.009574
crx_top_B,max_delays_ns,10.909
crx_top_B,period_ns,0.909
crx_top_B,power_mw,155.392
crx_top_B,setup_slack_ns,0.001966
crx_top_B,synth_cells,32380
crx_top_B,timed_endpoints,19620
crx_top_B,wire_length_um,368840
crx_top_C,bench_carrier_loop_cycles,8
crx_top_C,bench_pol_symbols_per_cycle,4
crx_top_C,bench_tap_loop_cycles,11
crx_top_C,cell_area_um2,5009.1
crx_top_C,core_area_um2,65260.1
crx_top_C,die_area_um2,66399.7
crx_top_C,excepted_endpoints,1176
crx_top_C,exceptions,15
crx_top_C,hold_slack_ns,0.009573
crx_top_C,max_delays_ns,10.909
crx_top_C,period_ns,0.909
crx_top_C,power_mw,155.589
crx_top_C,setup_slack_ns,0.001966
crx_top_C,synth_cells,32380
crx_top_C,timed_endpoints,19620
crx_top_C,wire_length_um,368840
