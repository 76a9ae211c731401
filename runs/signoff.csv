name,figure,value
embrasure_rf,bench_ops_per_cycle,0.8675
embrasure_rf,bench_peak_ops_per_cycle,1
embrasure_rf,cell_area_um2,10593.5
embrasure_rf,core_area_um2,43282.4
embrasure_rf,die_area_um2,44240.3
embrasure_rf,excepted_endpoints,0
embrasure_rf,exceptions,2
embrasure_rf,hold_slack_ns,0.012215
embrasure_rf,period_ns,1.176
embrasure_rf,power_mw,72.0179
embrasure_rf,setup_slack_ns,0.113181
embrasure_rf,synth_cells,50747
embrasure_rf,timed_endpoints,49546
embrasure_rf,wire_length_um,737503
