name,figure,value
etawah_ha,bench_crossing_data_latency_cycles,17
etawah_ha,bench_req_rate_pct,79
etawah_ha,bench_snoop_latency_cycles,3
etawah_ha,bench_vb_hit_latency_cycles,7
etawah_ha,bench_vb_line_rate_pct,100
etawah_ha,cell_area_um2,20006.1
etawah_ha,core_area_um2,49576.7
etawah_ha,die_area_um2,50563.4
etawah_ha,excepted_endpoints,11108
etawah_ha,exceptions,14
etawah_ha,hold_slack_ns,8.9e-05
etawah_ha,max_delays_ns,1.176
etawah_ha,period_ns,1.176
etawah_ha,power_mw,100.679
etawah_ha,setup_slack_ns,0.000449
etawah_ha,synth_cells,86490
etawah_ha,timed_endpoints,113006
etawah_ha,wire_length_um,1.25842e+06
etawah_ha_fwd,bench_crossing_data_latency_cycles,6
etawah_ha_fwd,bench_req_rate_pct,79
etawah_ha_fwd,bench_snoop_latency_cycles,3
etawah_ha_fwd,bench_vb_hit_latency_cycles,7
etawah_ha_fwd,bench_vb_line_rate_pct,100
etawah_ha_fwd,cell_area_um2,19550.9
etawah_ha_fwd,core_area_um2,49576.7
etawah_ha_fwd,die_area_um2,50563.4
etawah_ha_fwd,excepted_endpoints,10748
etawah_ha_fwd,exceptions,14
etawah_ha_fwd,hold_slack_ns,0.001012
etawah_ha_fwd,max_delays_ns,1.176
etawah_ha_fwd,period_ns,1.176
etawah_ha_fwd,power_mw,99.5512
etawah_ha_fwd,setup_slack_ns,0.001134
etawah_ha_fwd,synth_cells,84628
etawah_ha_fwd,timed_endpoints,112131
etawah_ha_fwd,wire_length_um,1.1902e+06
