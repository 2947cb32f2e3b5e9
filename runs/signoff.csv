name,figure,value
alee_sge,bench_engine_bytes_per_cycle,16
alee_sge,bench_long_job_read_beats_pct,99.9
alee_sge,bench_read_beats_pct,100
alee_sge,bench_steady_end_ns,2580
alee_sge,bench_steady_start_ns,580
alee_sge,cell_area_um2,20375.3
alee_sge,core_area_um2,148461
alee_sge,die_area_um2,150184
alee_sge,excepted_endpoints,29009
alee_sge,exceptions,30
alee_sge,hold_slack_ns,0.011104
alee_sge,max_delays_ns,0.9
alee_sge,period_ns,0.9434
alee_sge,power_mw,322.22
alee_sge,setup_slack_ns,0.026174
alee_sge,synth_cells,100466
alee_sge,timed_endpoints,123361
alee_sge,wire_length_um,2.61564e+06
sge_engine,bench_engine_bytes_per_cycle,16
sge_engine,bench_long_job_read_beats_pct,99.9
sge_engine,bench_read_beats_pct,100
sge_engine,bench_steady_end_ns,2580
sge_engine,bench_steady_start_ns,580
sge_engine,cell_area_um2,6634.42
sge_engine,core_area_um2,11230.1
sge_engine,die_area_um2,11699
sge_engine,excepted_endpoints,9332
sge_engine,exceptions,22
sge_engine,hold_slack_ns,0.006611
sge_engine,max_delays_ns,0.9
sge_engine,period_ns,0.9434
sge_engine,power_mw,15.8949
sge_engine,setup_slack_ns,0.035668
sge_engine,synth_cells,35716
sge_engine,timed_endpoints,38321
sge_engine,wire_length_um,254263
