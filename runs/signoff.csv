name,figure,value
njombe_rdc,bench_cycles,12725
njombe_rdc,bench_gather_latency_cycles,5
njombe_rdc,bench_gather_rate_pct,100
njombe_rdc,bench_ingest_accept_pct,100
njombe_rdc,bench_window_read_pct,50
njombe_rdc,cell_area_um2,8946.29
njombe_rdc,core_area_um2,100427
njombe_rdc,die_area_um2,104119
njombe_rdc,excepted_endpoints,1720
njombe_rdc,exceptions,24
njombe_rdc,hold_slack_ns,0.013836
njombe_rdc,max_delays_ns,5.6
njombe_rdc,period_ns,1
njombe_rdc,power_mw,107.798
njombe_rdc,setup_slack_ns,0.077025
njombe_rdc,synth_cells,32640
njombe_rdc,timed_endpoints,43946
njombe_rdc,wire_length_um,826473
rdc_ingest,bench_cycles,12725
rdc_ingest,bench_gather_latency_cycles,5
rdc_ingest,bench_gather_rate_pct,100
rdc_ingest,bench_ingest_accept_pct,100
rdc_ingest,bench_window_read_pct,50
rdc_ingest,cell_area_um2,5940.49
rdc_ingest,core_area_um2,9525.17
rdc_ingest,die_area_um2,9974.12
rdc_ingest,excepted_endpoints,1872
rdc_ingest,exceptions,42
rdc_ingest,hold_slack_ns,0.008212
rdc_ingest,max_delays_ns,3.2
rdc_ingest,period_ns,1
rdc_ingest,power_mw,3.9515
rdc_ingest,setup_slack_ns,0.107771
rdc_ingest,synth_cells,20074
rdc_ingest,timed_endpoints,46258
rdc_ingest,wire_length_um,161529
