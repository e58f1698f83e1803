name,figure,value
modinv,bench_cycles_per_inversion,1258
modinv,bench_job_latency_cycles,2488
modinv,cell_area_um2,7097.4
modinv,core_area_um2,16708.2
modinv,die_area_um2,17273.1
modinv,excepted_endpoints,0
modinv,exceptions,2
modinv,hold_slack_ns,0.012201
modinv,period_ns,1.25
modinv,power_mw,27.9557
modinv,setup_slack_ns,0.028884
modinv,synth_cells,43071
modinv,timed_endpoints,22580
modinv,wire_length_um,257392
modinv_900,bench_cycles_per_inversion,1258
modinv_900,bench_job_latency_cycles,2488
modinv_900,cell_area_um2,7157.18
modinv_900,core_area_um2,16708.2
modinv_900,die_area_um2,17273.1
modinv_900,excepted_endpoints,0
modinv_900,exceptions,2
modinv_900,hold_slack_ns,0.010137
modinv_900,period_ns,1.111
modinv_900,power_mw,29.9785
modinv_900,setup_slack_ns,0.003962
modinv_900,synth_cells,42932
modinv_900,timed_endpoints,22580
modinv_900,wire_length_um,269799
modinv_900_eco,bench_cycles_per_inversion,1258
modinv_900_eco,bench_job_latency_cycles,2488
modinv_900_eco,cell_area_um2,7157.79
modinv_900_eco,core_area_um2,16708.2
modinv_900_eco,die_area_um2,17273.1
modinv_900_eco,excepted_endpoints,0
modinv_900_eco,exceptions,2
modinv_900_eco,hold_slack_ns,0.021008
modinv_900_eco,period_ns,1.111
modinv_900_eco,power_mw,29.9555
modinv_900_eco,setup_slack_ns,0.003974
modinv_900_eco,synth_cells,42932
modinv_900_eco,timed_endpoints,22580
modinv_900_eco,wire_length_um,269802
modinv_900_pair,bench_cycles_per_inversion,1258
modinv_900_pair,cell_area_um2,41.4947
modinv_900_pair,core_area_um2,36915.2
modinv_900_pair,die_area_um2,37255.7
modinv_900_pair,excepted_endpoints,0
modinv_900_pair,exceptions,2
modinv_900_pair,hold_slack_ns,-0.197848
modinv_900_pair,period_ns,1.111
modinv_900_pair,power_mw,59.9591
modinv_900_pair,setup_slack_ns,-0.234303
modinv_900_pair,synth_cells,0
modinv_900_pair,timed_endpoints,1376
modinv_900_pair,wire_length_um,3323.03
modinv_axi_eco,bench_cycles_per_inversion,1258
modinv_axi_eco,bench_job_latency_cycles,2488
modinv_axi_eco,cell_area_um2,7102.02
modinv_axi_eco,core_area_um2,16708.2
modinv_axi_eco,die_area_um2,17273.1
modinv_axi_eco,excepted_endpoints,0
modinv_axi_eco,exceptions,2
modinv_axi_eco,hold_slack_ns,0.020009
modinv_axi_eco,period_ns,1.25
modinv_axi_eco,power_mw,27.9482
modinv_axi_eco,setup_slack_ns,0.028884
modinv_axi_eco,synth_cells,42932
modinv_axi_eco,timed_endpoints,22580
modinv_axi_eco,wire_length_um,257841
modinv_counter_eco,bench_cycles_per_inversion,1258
modinv_counter_eco,bench_job_latency_cycles,2488
modinv_counter_eco,cell_area_um2,7100.5
modinv_counter_eco,core_area_um2,16708.2
modinv_counter_eco,die_area_um2,17273.1
modinv_counter_eco,excepted_endpoints,0
modinv_counter_eco,exceptions,2
modinv_counter_eco,hold_slack_ns,0.020009
modinv_counter_eco,period_ns,1.25
modinv_counter_eco,power_mw,27.9481
modinv_counter_eco,setup_slack_ns,0.028884
modinv_counter_eco,synth_cells,42801
modinv_counter_eco,timed_endpoints,22580
modinv_counter_eco,wire_length_um,257761
modinv_eco,bench_cycles_per_inversion,1258
modinv_eco,bench_job_latency_cycles,2488
modinv_eco,cell_area_um2,7098.01
modinv_eco,core_area_um2,16708.2
modinv_eco,die_area_um2,17273.1
modinv_eco,excepted_endpoints,0
modinv_eco,exceptions,2
modinv_eco,hold_slack_ns,0.020009
modinv_eco,period_ns,1.25
modinv_eco,power_mw,27.9479
modinv_eco,setup_slack_ns,0.028884
modinv_eco,synth_cells,43071
modinv_eco,timed_endpoints,22580
modinv_eco,wire_length_um,257403
modinv_pair,bench_cycles_per_inversion,1258
modinv_pair,cell_area_um2,41.4947
modinv_pair,core_area_um2,36915.2
modinv_pair,die_area_um2,37255.7
modinv_pair,excepted_endpoints,0
modinv_pair,exceptions,2
modinv_pair,hold_slack_ns,-0.211932
modinv_pair,period_ns,1.25
modinv_pair,power_mw,55.9505
modinv_pair,setup_slack_ns,-0.134297
modinv_pair,synth_cells,0
modinv_pair,timed_endpoints,1376
modinv_pair,wire_length_um,3323.03
