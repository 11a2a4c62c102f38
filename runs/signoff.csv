name,figure,value
rdc_ingest,bench_cycles,12725
rdc_ingest,bench_gather_latency_cycles,5
rdc_ingest,bench_gather_rate_pct,100
rdc_ingest,bench_ingest_accept_pct,100
rdc_ingest,bench_window_read_pct,50
rdc_ingest,cell_area_um2,5858.83
rdc_ingest,core_area_um2,9525.17
rdc_ingest,die_area_um2,9974.12
rdc_ingest,excepted_endpoints,1740
rdc_ingest,exceptions,42
rdc_ingest,hold_slack_ns,0.006978
rdc_ingest,max_delays_ns,3
rdc_ingest,period_ns,1
rdc_ingest,power_mw,3.92346
rdc_ingest,setup_slack_ns,0.081965
rdc_ingest,synth_cells,20046
rdc_ingest,timed_endpoints,46252
rdc_ingest,wire_length_um,158064
