name,figure,value
toa_engine,bench_cycles_per_reply,397
toa_engine,bench_workload_start_ns,373345
toa_engine,cell_area_um2,1.86005e+06
toa_engine,core_area_um2,6.74882e+06
toa_engine,die_area_um2,6.8694e+06
toa_engine,excepted_endpoints,320
toa_engine,exceptions,12
toa_engine,hold_slack_ns,0.039049
toa_engine,max_delays_ns,12.195
toa_engine,period_ns,12.195
toa_engine,power_mw,181.067
toa_engine,setup_slack_ns,0.00312
toa_engine,synth_cells,178465
toa_engine,timed_endpoints,81782
toa_engine,wire_length_um,1.02765e+07
toa_engine_eco,bench_cycles_per_reply,397
toa_engine_eco,bench_workload_start_ns,373345
toa_engine_eco,cell_area_um2,1.8637e+06
toa_engine_eco,cells_touched,340
toa_engine_eco,core_area_um2,6.74882e+06
toa_engine_eco,die_area_um2,6.8694e+06
toa_engine_eco,excepted_endpoints,320
toa_engine_eco,exceptions,12
toa_engine_eco,hold_slack_ns,0.019859
toa_engine_eco,max_delays_ns,12.195
toa_engine_eco,period_ns,12.195
toa_engine_eco,power_mw,181.178
toa_engine_eco,setup_slack_ns,-0.056067
toa_engine_eco,synth_cells,178465
toa_engine_eco,timed_endpoints,81782
toa_engine_eco,wire_length_um,1.02912e+07
