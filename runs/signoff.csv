name,figure,value
etawah_ha,bench_crossing_data_latency_cycles,17
etawah_ha,bench_req_rate_pct,100
etawah_ha,bench_snoop_latency_cycles,3
etawah_ha,bench_vb_hit_latency_cycles,7
etawah_ha,bench_vb_line_rate_pct,100
etawah_ha,cell_area_um2,19427.9
etawah_ha,core_area_um2,49576.7
etawah_ha,die_area_um2,50563.4
etawah_ha,excepted_endpoints,496
etawah_ha,exceptions,12
etawah_ha,hold_slack_ns,6.9e-05
etawah_ha,max_delays_ns,1.176
etawah_ha,period_ns,1.176
etawah_ha,power_mw,98.639
etawah_ha,setup_slack_ns,0.000153
etawah_ha,synth_cells,85181
etawah_ha,timed_endpoints,108966
etawah_ha,wire_length_um,1.17008e+06
