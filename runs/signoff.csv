name,figure,value
sge_engine,bench_engine_bytes_per_cycle,16
sge_engine,bench_long_job_read_beats_pct,99.9
sge_engine,bench_read_beats_pct,100
sge_engine,bench_steady_end_ns,2580
sge_engine,bench_steady_start_ns,580
sge_engine,cell_area_um2,6553.24
sge_engine,core_area_um2,11230.1
sge_engine,die_area_um2,11699
sge_engine,excepted_endpoints,9324
sge_engine,exceptions,22
sge_engine,hold_slack_ns,0.001496
sge_engine,max_delays_ns,0.9
sge_engine,period_ns,0.9434
sge_engine,power_mw,19.5865
sge_engine,setup_slack_ns,0.041731
sge_engine,synth_cells,37541
sge_engine,timed_endpoints,38315
sge_engine,wire_length_um,257364
