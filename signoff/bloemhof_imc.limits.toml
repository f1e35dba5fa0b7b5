# Bloemhof-IMC sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Twice the specification's first estimate of 53,000 placed cells;
# synthesis may hold 1.5 times this setting
cells = 106000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128    = 5.0
fakeregfile_128x64 = 2.0

# Clocks by mode
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk_dp"
modes          = ["func", "shift", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_cal"
modes          = ["func", "shift", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "scan_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets by interface
[[timing.port]]
name     = ["adc_data", "adc_ovr"]
modes    = ["func", "capture"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = ["ref_data", "ref_strobe"]
modes    = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["out_data", "out_ovr", "out_valid"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = ["ring_in_data", "ring_in_frame"]
modes    = ["func", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["ring_out_data", "ring_out_frame"]
modes     = ["func", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["clk_dp", "clk_cal", "clk_ring", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Scan, test control, and every port in shift
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Throughput and latency from the testbench's workload
[[goal]]
figure = "bench_samples_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_latency_cycles"
max    = 9

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

[[goal]]
figure = "bench_solve_cycles"
max    = 4000

[[goal]]
figure = "bench_block_solve_ns"
max    = 25600

# Outline fixed at RTL freeze: 53% starting utilization of the frozen
# netlist's cells and the sixteen SRAMs, at 1.25:1 (die 266.274 x 213.030 um)
[[goal]]
figure = "die_area_um2"
max    = 56725

# Area and power recovery of release 2.0. Release 1.1 synthesized to
# 115,523 cells, 2,671 of them unread, and drew 154.2 mW at the workload
# at TT, 114.1 mW of it in SRAMs clocked on every cycle
[[goal]]
figure = "synth_cells"
max    = 106000

[[goal]]
figure = "power_mw"
max    = 60
