name,figure,value
njombe_rdc,bench_cycles,12725
njombe_rdc,bench_gather_latency_cycles,5
njombe_rdc,bench_gather_rate_pct,100
njombe_rdc,bench_ingest_accept_pct,100
njombe_rdc,bench_window_read_pct,50
njombe_rdc,cell_area_um2,9279.54
njombe_rdc,core_area_um2,100427
njombe_rdc,die_area_um2,104119
njombe_rdc,excepted_endpoints,1720
njombe_rdc,exceptions,20
njombe_rdc,hold_slack_ns,0.00503
njombe_rdc,max_delays_ns,3
njombe_rdc,period_ns,1
njombe_rdc,power_mw,107.784
njombe_rdc,setup_slack_ns,0.043104
njombe_rdc,synth_cells,32583
njombe_rdc,timed_endpoints,43172
njombe_rdc,wire_length_um,865074
rdc_ingest,bench_cycles,12725
rdc_ingest,bench_gather_latency_cycles,5
rdc_ingest,bench_gather_rate_pct,100
rdc_ingest,bench_ingest_accept_pct,100
rdc_ingest,bench_window_read_pct,50
rdc_ingest,cell_area_um2,5850.31
rdc_ingest,core_area_um2,9525.17
rdc_ingest,die_area_um2,9974.12
rdc_ingest,excepted_endpoints,1740
rdc_ingest,exceptions,42
rdc_ingest,hold_slack_ns,0.006678
rdc_ingest,max_delays_ns,3
rdc_ingest,period_ns,1
rdc_ingest,power_mw,3.95209
rdc_ingest,setup_slack_ns,0.05957
rdc_ingest,synth_cells,20046
rdc_ingest,timed_endpoints,46252
rdc_ingest,wire_length_um,157890
