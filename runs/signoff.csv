name,figure,value
nlsolver,bench_iter_cycles,69
nlsolver,bench_step_cycles,201
nlsolver,cell_area_um2,888381
nlsolver,core_area_um2,2.06504e+06
nlsolver,die_area_um2,2.13206e+06
nlsolver,excepted_endpoints,1846
nlsolver,exceptions,17
nlsolver,hold_slack_ns,0.037805
nlsolver,max_delays_ns,77.35
nlsolver,period_ns,7.35
nlsolver,power_mw,23.1234
nlsolver,setup_slack_ns,0.432884
nlsolver,synth_cells,47564
nlsolver,timed_endpoints,30846
nlsolver,wire_length_um,3.8284e+06
nlsolver-revb,bench_iter_cycles,69
nlsolver-revb,bench_step_cycles,201
nlsolver-revb,cell_area_um2,954253
nlsolver-revb,core_area_um2,2.06504e+06
nlsolver-revb,die_area_um2,2.13206e+06
nlsolver-revb,excepted_endpoints,1902
nlsolver-revb,exceptions,17
nlsolver-revb,hold_slack_ns,0.028571
nlsolver-revb,max_delays_ns,77.35
nlsolver-revb,period_ns,7.35
nlsolver-revb,power_mw,24.2679
nlsolver-revb,setup_slack_ns,0.456982
nlsolver-revb,synth_cells,51324
nlsolver-revb,timed_endpoints,33014
nlsolver-revb,wire_length_um,4.19567e+06
nlsolver-revb-150,bench_iter_cycles,69
nlsolver-revb-150,bench_step_cycles,201
nlsolver-revb-150,cell_area_um2,959941
nlsolver-revb-150,core_area_um2,2.06504e+06
nlsolver-revb-150,die_area_um2,2.13206e+06
nlsolver-revb-150,excepted_endpoints,1902
nlsolver-revb-150,exceptions,17
nlsolver-revb-150,hold_slack_ns,0.015074
nlsolver-revb-150,max_delays_ns,76.666
nlsolver-revb-150,period_ns,6.666
nlsolver-revb-150,power_mw,25.8698
nlsolver-revb-150,setup_slack_ns,0.210355
nlsolver-revb-150,synth_cells,52122
nlsolver-revb-150,timed_endpoints,33014
nlsolver-revb-150,wire_length_um,4.05963e+06
nlsolver-revb-4l,bench_iter_cycles,69
nlsolver-revb-4l,bench_step_cycles,201
nlsolver-revb-4l,cell_area_um2,1.24081e+06
nlsolver-revb-4l,core_area_um2,2.64371e+06
nlsolver-revb-4l,die_area_um2,2.71951e+06
nlsolver-revb-4l,excepted_endpoints,2304
nlsolver-revb-4l,exceptions,17
nlsolver-revb-4l,hold_slack_ns,0.058846
nlsolver-revb-4l,max_delays_ns,77.35
nlsolver-revb-4l,period_ns,7.35
nlsolver-revb-4l,power_mw,20.0201
nlsolver-revb-4l,setup_slack_ns,0.485295
nlsolver-revb-4l,synth_cells,67861
nlsolver-revb-4l,timed_endpoints,42008
nlsolver-revb-4l,wire_length_um,4.93278e+06
