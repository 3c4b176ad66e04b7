name,figure,value
demap,bench_tone_rate_mtps,4487
demap,cell_area_um2,4486.06
demap,core_area_um2,16499.2
demap,die_area_um2,16499.2
demap,excepted_endpoints,40
demap,exceptions,7
demap,hold_slack_ns,0.002121
demap,max_delays_ns,0.88888
demap,period_ns,0.88888
demap,power_mw,100.855
demap,setup_slack_ns,0.041096
demap,synth_cells,27719
demap,timed_endpoints,20520
demap,wire_length_um,172128
