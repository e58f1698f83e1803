name,figure,value
modinv,bench_cycles_per_inversion,1258
modinv,bench_job_latency_cycles,2488
modinv,cell_area_um2,6919
modinv,core_area_um2,15421
modinv,die_area_um2,15966.7
modinv,excepted_endpoints,0
modinv,exceptions,2
modinv,hold_slack_ns,0.003559
modinv,period_ns,1.25
modinv,power_mw,47.5987
modinv,setup_slack_ns,0.041496
modinv,synth_cells,43307
modinv,timed_endpoints,22556
modinv,wire_length_um,264996
modinv_pair,bench_cycles_per_inversion,1258
modinv_pair,cell_area_um2,41.4947
modinv_pair,core_area_um2,34224.3
modinv_pair,die_area_um2,34546.2
modinv_pair,excepted_endpoints,0
modinv_pair,exceptions,2
modinv_pair,hold_slack_ns,-0.232248
modinv_pair,period_ns,1.25
modinv_pair,power_mw,95.2392
modinv_pair,setup_slack_ns,0.288308
modinv_pair,synth_cells,0
modinv_pair,timed_endpoints,1344
modinv_pair,wire_length_um,3294.99
