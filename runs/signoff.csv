name,figure,value
bloemhof_imc,bench_block_solve_ns,9228.7
bloemhof_imc,bench_latency_cycles,9
bloemhof_imc,bench_samples_per_cycle,4
bloemhof_imc,bench_solve_cycles,1778
bloemhof_imc,cell_area_um2,18325.2
bloemhof_imc,core_area_um2,54672.4
bloemhof_imc,die_area_um2,56724.4
bloemhof_imc,excepted_endpoints,3288
bloemhof_imc,exceptions,118
bloemhof_imc,hold_slack_ns,-0.000315
bloemhof_imc,latency_spread_cycles,0
bloemhof_imc,max_delays_ns,1
bloemhof_imc,period_ns,1
bloemhof_imc,power_mw,154.04
bloemhof_imc,setup_slack_ns,-0.047901
bloemhof_imc,synth_cells,114520
bloemhof_imc,timed_endpoints,116641
bloemhof_imc,wire_length_um,1.08236e+06
