name,figure,value
etawah_ha,bench_req_rate_pct,100
etawah_ha,bench_snoop_latency_cycles,3
etawah_ha,bench_vb_hit_latency_cycles,7
etawah_ha,bench_vb_line_rate_pct,100
etawah_ha,cell_area_um2,19981.1
etawah_ha,core_area_um2,49576.7
etawah_ha,die_area_um2,50563.4
etawah_ha,excepted_endpoints,5668
etawah_ha,exceptions,10
etawah_ha,hold_slack_ns,-0.007286
etawah_ha,max_delays_ns,1.176
etawah_ha,period_ns,1.176
etawah_ha,power_mw,97.2764
etawah_ha,setup_slack_ns,-2.077
etawah_ha,synth_cells,84778
etawah_ha,timed_endpoints,106100
etawah_ha,wire_length_um,1.16885e+06
