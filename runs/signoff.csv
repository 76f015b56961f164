name,figure,value
scu,bench_ack_latency_cycles,8
scu,bench_axi_read_slot_pct,85.7
scu,bench_axi_write_slot_pct,85.7
scu,bench_cycles,15770
scu,bench_idle_rx_line_rate_pct,100
scu,bench_line_rate_pct,100
scu,bench_ring_answer_cycles,6
scu,bench_silent_rx_line_rate_pct,100
scu,bench_slow_memory_line_rate_pct,100
scu,bench_steady_end_ns,76381
scu,bench_steady_start_ns,66371
scu,cell_area_um2,1.26291e+06
scu,core_area_um2,9.42867e+06
scu,die_area_um2,9.53632e+06
scu,excepted_endpoints,540
scu,exceptions,17
scu,hold_slack_ns,0.030816
scu,max_delays_ns,7
scu,period_ns,7.142
scu,power_mw,110.447
scu,setup_slack_ns,0.095285
scu,synth_cells,48629
scu,timed_endpoints,50287
scu,wire_length_um,6.11771e+06
scu_link,bench_ack_latency_cycles,8
scu_link,bench_axi_read_slot_pct,85.7
scu_link,bench_axi_write_slot_pct,85.7
scu_link,bench_cycles,15921
scu_link,bench_idle_route_send_rate_pct,100
scu_link,bench_idle_rx_line_rate_pct,100
scu_link,bench_line_rate_pct,100
scu_link,bench_ring_answer_cycles,6
scu_link,bench_route_beside_sends_rate_pct,100.1
scu_link,bench_sends_beside_route_rate_pct,100
scu_link,bench_silent_rx_line_rate_pct,100
scu_link,bench_slow_memory_line_rate_pct,100
scu_link,bench_steady_end_ns,76381
scu_link,bench_steady_start_ns,66371
scu_link,cell_area_um2,562419
scu_link,core_area_um2,1.68362e+06
scu_link,die_area_um2,1.70744e+06
scu_link,excepted_endpoints,2710
scu_link,exceptions,16
scu_link,hold_slack_ns,0.030462
scu_link,max_delays_ns,7
scu_link,period_ns,7.142
scu_link,power_mw,17.2896
scu_link,setup_slack_ns,0.159019
scu_link,synth_cells,19662
scu_link,timed_endpoints,26152
scu_link,wire_length_um,2.33422e+06
