name,figure,value
demap-1250,bench_tone_rate_mtps,4986
demap-1250,cell_area_um2,4893.67
demap-1250,core_area_um2,16499.2
demap-1250,die_area_um2,16499.2
demap-1250,excepted_endpoints,40
demap-1250,exceptions,7
demap-1250,hold_slack_ns,0.005267
demap-1250,max_delays_ns,0.8
demap-1250,period_ns,0.8
demap-1250,power_mw,110.752
demap-1250,setup_slack_ns,0.038501
demap-1250,synth_cells,30740
demap-1250,timed_endpoints,21288
demap-1250,wire_length_um,186287
demap-1250d,bench_tone_rate_mtps,4986
demap-1250d,cell_area_um2,4893.67
demap-1250d,core_area_um2,16499.2
demap-1250d,die_area_um2,16499.2
demap-1250d,excepted_endpoints,40
demap-1250d,exceptions,7
demap-1250d,hold_slack_ns,0.005267
demap-1250d,max_delays_ns,0.8
demap-1250d,period_ns,0.8
demap-1250d,power_mw,110.752
demap-1250d,setup_slack_ns,0.038499
demap-1250d,synth_cells,29025
demap-1250d,timed_endpoints,21288
demap-1250d,wire_length_um,186308
demap-base,bench_tone_rate_mtps,4487
demap-base,cell_area_um2,4488.47
demap-base,core_area_um2,16499.2
demap-base,die_area_um2,16499.2
demap-base,excepted_endpoints,40
demap-base,exceptions,7
demap-base,hold_slack_ns,0.004852
demap-base,max_delays_ns,0.88888
demap-base,period_ns,0.88888
demap-base,power_mw,100.895
demap-base,setup_slack_ns,0.032642
demap-base,synth_cells,27634
demap-base,timed_endpoints,20520
demap-base,wire_length_um,175024
demap-compact,bench_tone_rate_mtps,4487
demap-compact,cell_area_um2,4584.37
demap-compact,core_area_um2,13982.8
demap-compact,die_area_um2,13982.8
demap-compact,excepted_endpoints,40
demap-compact,exceptions,7
demap-compact,hold_slack_ns,0.007035
demap-compact,max_delays_ns,0.88888
demap-compact,period_ns,0.88888
demap-compact,power_mw,101.002
demap-compact,setup_slack_ns,0.029614
demap-compact,synth_cells,27848
demap-compact,timed_endpoints,20520
demap-compact,wire_length_um,173276
demap-compact-lp,bench_tone_rate_mtps,4487
demap-compact-lp,cell_area_um2,4658.12
demap-compact-lp,core_area_um2,13982.8
demap-compact-lp,die_area_um2,13982.8
demap-compact-lp,excepted_endpoints,40
demap-compact-lp,exceptions,7
demap-compact-lp,hold_slack_ns,0.006917
demap-compact-lp,max_delays_ns,0.88888
demap-compact-lp,period_ns,0.88888
demap-compact-lp,power_mw,82.0686
demap-compact-lp,setup_slack_ns,0.043679
demap-compact-lp,synth_cells,27773
demap-compact-lp,timed_endpoints,20564
demap-compact-lp,wire_length_um,173459
demap-compact-wide,bench_tone_rate_mtps,4487
demap-compact-wide,cell_area_um2,4565.81
demap-compact-wide,core_area_um2,13982.8
demap-compact-wide,die_area_um2,13982.8
demap-compact-wide,excepted_endpoints,40
demap-compact-wide,exceptions,7
demap-compact-wide,hold_slack_ns,0.0068
demap-compact-wide,max_delays_ns,0.88888
demap-compact-wide,period_ns,0.88888
demap-compact-wide,power_mw,75.1953
demap-compact-wide,setup_slack_ns,0.028438
demap-compact-wide,synth_cells,27350
demap-compact-wide,timed_endpoints,20520
demap-compact-wide,wire_length_um,166042
demap-revb,bench_tone_rate_mtps,4487
demap-revb,cell_area_um2,4490.29
demap-revb,core_area_um2,16499.2
demap-revb,die_area_um2,16499.2
demap-revb,eco_cells_pct,0.412755
demap-revb,excepted_endpoints,40
demap-revb,exceptions,7
demap-revb,hold_slack_ns,0.004849
demap-revb,max_delays_ns,0.88888
demap-revb,period_ns,0.88888
demap-revb,power_mw,100.968
demap-revb,setup_slack_ns,0.032642
demap-revb,synth_cells,27634
demap-revb,timed_endpoints,20520
demap-revb,wire_length_um,182919
demap-revc,bench_tone_rate_mtps,4487
demap-revc,cell_area_um2,4509.89
demap-revc,core_area_um2,16499.2
demap-revc,die_area_um2,16499.2
demap-revc,eco_cells_pct,0.477042
demap-revc,excepted_endpoints,40
demap-revc,exceptions,7
demap-revc,hold_slack_ns,0.004866
demap-revc,max_delays_ns,0.88888
demap-revc,period_ns,0.88888
demap-revc,power_mw,101.036
demap-revc,setup_slack_ns,0.032644
demap-revc,synth_cells,28539
demap-revc,timed_endpoints,20520
demap-revc,wire_length_um,187385
