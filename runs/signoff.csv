name,figure,value
bloemhof_imc,bench_block_solve_ns,10728.5
bloemhof_imc,bench_latency_cycles,9
bloemhof_imc,bench_samples_per_cycle,4
bloemhof_imc,bench_solve_cycles,2034
bloemhof_imc,cell_area_um2,16433.8
bloemhof_imc,core_area_um2,52031.4
bloemhof_imc,die_area_um2,54033.6
bloemhof_imc,excepted_endpoints,38310
bloemhof_imc,exceptions,127
bloemhof_imc,hold_slack_ns,0.00942
bloemhof_imc,latency_spread_cycles,0
bloemhof_imc,max_delays_ns,1
bloemhof_imc,multicycles,0
bloemhof_imc,period_ns,1
bloemhof_imc,power_mw,96.3802
bloemhof_imc,setup_slack_ns,0.023907
bloemhof_imc,synth_cells,105176
bloemhof_imc,timed_endpoints,126449
bloemhof_imc,wire_length_um,949988
bloemhof_imc_eco,bench_block_solve_ns,9228.7
bloemhof_imc_eco,bench_latency_cycles,9
bloemhof_imc_eco,bench_samples_per_cycle,4
bloemhof_imc_eco,bench_solve_cycles,1778
bloemhof_imc_eco,cell_area_um2,18142.1
bloemhof_imc_eco,core_area_um2,54672.4
bloemhof_imc_eco,die_area_um2,56724.4
bloemhof_imc_eco,excepted_endpoints,3296
bloemhof_imc_eco,exceptions,122
bloemhof_imc_eco,hold_slack_ns,0.001958
bloemhof_imc_eco,latency_spread_cycles,0
bloemhof_imc_eco,max_delays_ns,1
bloemhof_imc_eco,multicycles,0
bloemhof_imc_eco,period_ns,1
bloemhof_imc_eco,power_mw,154.238
bloemhof_imc_eco,setup_slack_ns,0.047936
bloemhof_imc_eco,synth_cells,115523
bloemhof_imc_eco,timed_endpoints,117861
bloemhof_imc_eco,wire_length_um,1.00167e+06
