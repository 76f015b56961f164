name,figure,value
scu_link,bench_ack_latency_cycles,8
scu_link,bench_axi_read_slot_pct,85.7
scu_link,bench_axi_write_slot_pct,85.7
scu_link,bench_cycles,15770
scu_link,bench_idle_rx_line_rate_pct,100
scu_link,bench_line_rate_pct,100
scu_link,bench_ring_answer_cycles,6
scu_link,bench_silent_rx_line_rate_pct,100
scu_link,bench_slow_memory_line_rate_pct,100
scu_link,bench_steady_end_ns,76381
scu_link,bench_steady_start_ns,66371
scu_link,cell_area_um2,562235
scu_link,core_area_um2,1.64532e+06
scu_link,die_area_um2,1.67198e+06
scu_link,excepted_endpoints,2600
scu_link,exceptions,16
scu_link,hold_slack_ns,0.027281
scu_link,max_delays_ns,7
scu_link,period_ns,7.142
scu_link,power_mw,17.2486
scu_link,setup_slack_ns,0.189694
scu_link,synth_cells,19293
scu_link,timed_endpoints,25703
scu_link,wire_length_um,2.29359e+06
