name,figure,value
nlsolver,bench_iter_cycles,69
nlsolver,bench_step_cycles,201
nlsolver,cell_area_um2,889537
nlsolver,core_area_um2,2.0559e+06
nlsolver,die_area_um2,2.12281e+06
nlsolver,excepted_endpoints,1846
nlsolver,exceptions,17
nlsolver,hold_slack_ns,0.048223
nlsolver,max_delays_ns,77.35
nlsolver,period_ns,7.35
nlsolver,power_mw,23.2515
nlsolver,setup_slack_ns,0.513263
nlsolver,synth_cells,47564
nlsolver,timed_endpoints,30846
nlsolver,wire_length_um,3.85805e+06
nlsolver-revb,bench_iter_cycles,69
nlsolver-revb,bench_step_cycles,201
nlsolver-revb,cell_area_um2,951889
nlsolver-revb,core_area_um2,2.06504e+06
nlsolver-revb,die_area_um2,2.13206e+06
nlsolver-revb,excepted_endpoints,1900
nlsolver-revb,exceptions,17
nlsolver-revb,hold_slack_ns,0.025502
nlsolver-revb,max_delays_ns,77.35
nlsolver-revb,period_ns,7.35
nlsolver-revb,power_mw,23.9071
nlsolver-revb,setup_slack_ns,0.701243
nlsolver-revb,synth_cells,51471
nlsolver-revb,timed_endpoints,33002
nlsolver-revb,wire_length_um,3.96093e+06
nlsolver-revb-150,bench_iter_cycles,69
nlsolver-revb-150,bench_step_cycles,201
nlsolver-revb-150,cell_area_um2,960344
nlsolver-revb-150,core_area_um2,2.06504e+06
nlsolver-revb-150,die_area_um2,2.13206e+06
nlsolver-revb-150,excepted_endpoints,1900
nlsolver-revb-150,exceptions,17
nlsolver-revb-150,hold_slack_ns,0.037327
nlsolver-revb-150,max_delays_ns,76.666
nlsolver-revb-150,period_ns,6.666
nlsolver-revb-150,power_mw,26.3073
nlsolver-revb-150,setup_slack_ns,0.156497
nlsolver-revb-150,synth_cells,51943
nlsolver-revb-150,timed_endpoints,33002
nlsolver-revb-150,wire_length_um,4.05891e+06
nlsolver-revb-4l,bench_iter_cycles,69
nlsolver-revb-4l,bench_step_cycles,201
nlsolver-revb-4l,cell_area_um2,1.24019e+06
nlsolver-revb-4l,core_area_um2,2.64371e+06
nlsolver-revb-4l,die_area_um2,2.71951e+06
nlsolver-revb-4l,excepted_endpoints,2302
nlsolver-revb-4l,exceptions,17
nlsolver-revb-4l,hold_slack_ns,0.057871
nlsolver-revb-4l,max_delays_ns,77.35
nlsolver-revb-4l,period_ns,7.35
nlsolver-revb-4l,power_mw,19.8119
nlsolver-revb-4l,setup_slack_ns,0.392878
nlsolver-revb-4l,synth_cells,67157
nlsolver-revb-4l,timed_endpoints,41996
nlsolver-revb-4l,wire_length_um,4.98556e+06
