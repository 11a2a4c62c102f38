name,figure,value
njombe_rdc,bench_cycles,12725
njombe_rdc,bench_gather_latency_cycles,5
njombe_rdc,bench_gather_rate_pct,100
njombe_rdc,bench_ingest_accept_pct,100
njombe_rdc,bench_window_read_pct,50
njombe_rdc,cell_area_um2,9110.9
njombe_rdc,core_area_um2,100427
njombe_rdc,die_area_um2,104119
njombe_rdc,excepted_endpoints,1720
njombe_rdc,exceptions,24
njombe_rdc,hold_slack_ns,0.010237
njombe_rdc,max_delays_ns,5.6
njombe_rdc,period_ns,1
njombe_rdc,power_mw,108.051
njombe_rdc,setup_slack_ns,0.034017
njombe_rdc,synth_cells,32437
njombe_rdc,timed_endpoints,43402
njombe_rdc,wire_length_um,844209
njombe_rdc-eco,bench_cycles,12725
njombe_rdc-eco,bench_gather_latency_cycles,5
njombe_rdc-eco,bench_gather_rate_pct,100
njombe_rdc-eco,bench_ingest_accept_pct,100
njombe_rdc-eco,bench_window_read_pct,50
njombe_rdc-eco,cell_area_um2,9121.98
njombe_rdc-eco,core_area_um2,100427
njombe_rdc-eco,die_area_um2,104119
njombe_rdc-eco,excepted_endpoints,1720
njombe_rdc-eco,exceptions,24
njombe_rdc-eco,hold_slack_ns,0.006072
njombe_rdc-eco,max_delays_ns,5.6
njombe_rdc-eco,period_ns,1
njombe_rdc-eco,power_mw,108.064
njombe_rdc-eco,setup_slack_ns,0.032069
njombe_rdc-eco,synth_cells,32526
njombe_rdc-eco,timed_endpoints,43410
njombe_rdc-eco,wire_length_um,845416
rdc_ingest,bench_cycles,12725
rdc_ingest,bench_gather_latency_cycles,5
rdc_ingest,bench_gather_rate_pct,100
rdc_ingest,bench_ingest_accept_pct,100
rdc_ingest,bench_window_read_pct,50
rdc_ingest,cell_area_um2,5903.12
rdc_ingest,core_area_um2,9525.17
rdc_ingest,die_area_um2,9974.12
rdc_ingest,excepted_endpoints,1740
rdc_ingest,exceptions,42
rdc_ingest,hold_slack_ns,0.008195
rdc_ingest,max_delays_ns,3.2
rdc_ingest,period_ns,1
rdc_ingest,power_mw,3.93828
rdc_ingest,setup_slack_ns,0.099095
rdc_ingest,synth_cells,20041
rdc_ingest,timed_endpoints,46254
rdc_ingest,wire_length_um,163245
rdc_ingest-eco,bench_cycles,12725
rdc_ingest-eco,bench_gather_latency_cycles,5
rdc_ingest-eco,bench_gather_rate_pct,100
rdc_ingest-eco,bench_ingest_accept_pct,100
rdc_ingest-eco,bench_window_read_pct,50
rdc_ingest-eco,cell_area_um2,5904.03
rdc_ingest-eco,core_area_um2,9525.17
rdc_ingest-eco,die_area_um2,9974.12
rdc_ingest-eco,excepted_endpoints,1872
rdc_ingest-eco,exceptions,42
rdc_ingest-eco,hold_slack_ns,0.008195
rdc_ingest-eco,max_delays_ns,3.2
rdc_ingest-eco,period_ns,1
rdc_ingest-eco,power_mw,3.94046
rdc_ingest-eco,setup_slack_ns,0.099121
rdc_ingest-eco,synth_cells,20074
rdc_ingest-eco,timed_endpoints,46258
rdc_ingest-eco,wire_length_um,163419
