name,figure,value
embrasure_rf,bench_ops_per_cycle,0.8658
embrasure_rf,bench_peak_mixed_ops_per_cycle,1
embrasure_rf,bench_peak_ops_per_cycle,1
embrasure_rf,bench_peak_single_ops_per_cycle,1
embrasure_rf,cell_area_um2,9982.4
embrasure_rf,core_area_um2,43282.4
embrasure_rf,die_area_um2,44240.3
embrasure_rf,excepted_endpoints,0
embrasure_rf,exceptions,2
embrasure_rf,hold_slack_ns,0.007636
embrasure_rf,period_ns,1.176
embrasure_rf,power_mw,71.9299
embrasure_rf,setup_slack_ns,0.107451
embrasure_rf,synth_cells,50532
embrasure_rf,timed_endpoints,49558
embrasure_rf,wire_length_um,756519
embrasure_rf-1000mhz,bench_ops_per_cycle,0.8658
embrasure_rf-1000mhz,bench_peak_mixed_ops_per_cycle,1
embrasure_rf-1000mhz,bench_peak_ops_per_cycle,1
embrasure_rf-1000mhz,bench_peak_single_ops_per_cycle,1
embrasure_rf-1000mhz,cell_area_um2,10120.9
embrasure_rf-1000mhz,core_area_um2,43282.4
embrasure_rf-1000mhz,die_area_um2,44240.3
embrasure_rf-1000mhz,excepted_endpoints,0
embrasure_rf-1000mhz,exceptions,2
embrasure_rf-1000mhz,hold_slack_ns,0.006475
embrasure_rf-1000mhz,period_ns,1
embrasure_rf-1000mhz,power_mw,70.1356
embrasure_rf-1000mhz,setup_slack_ns,0.050898
embrasure_rf-1000mhz,synth_cells,50866
embrasure_rf-1000mhz,timed_endpoints,49654
embrasure_rf-1000mhz,wire_length_um,742602
embrasure_rf-compact,bench_ops_per_cycle,0.8276
embrasure_rf-compact,bench_peak_mixed_ops_per_cycle,1
embrasure_rf-compact,bench_peak_ops_per_cycle,1
embrasure_rf-compact,bench_peak_single_ops_per_cycle,1
embrasure_rf-compact,cell_area_um2,10310.8
embrasure_rf-compact,core_area_um2,36719.7
embrasure_rf-compact,die_area_um2,37603.5
embrasure_rf-compact,excepted_endpoints,0
embrasure_rf-compact,exceptions,2
embrasure_rf-compact,hold_slack_ns,0.009537
embrasure_rf-compact,period_ns,1
embrasure_rf-compact,power_mw,69.3209
embrasure_rf-compact,setup_slack_ns,0.021898
embrasure_rf-compact,synth_cells,52214
embrasure_rf-compact,timed_endpoints,50662
embrasure_rf-compact,wire_length_um,802386
