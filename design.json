{
  "top": "bloemhof_imc",
  "files": [
    "rtl/imc_pkg.sv",
    "rtl/block_controller.sv",
    "rtl/bloemhof_imc.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/booth_tree.sv",
    "rtl/cal_control.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cholesky_solver.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dp_control.sv",
    "rtl/equalizer.sv",
    "rtl/hs_receiver.sv",
    "rtl/hs_sender.sv",
    "rtl/input_stage.sv",
    "rtl/interpolator.sv",
    "rtl/ls_accumulator.sv",
    "rtl/prefix_adder.sv",
    "rtl/prefix_network.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_client.sv",
    "rtl/ring_clock_mux.sv",
    "rtl/sequential_divider.sv",
    "rtl/slice_accumulator.sv",
    "rtl/solve_sequencer.sv",
    "rtl/solver_multiplier.sv",
    "rtl/split_adder.sv",
    "rtl/sram_pair.sv",
    "rtl/sram_taps.sv",
    "rtl/sync_bit.sv",
    "rtl/tap_row.sv",
    "rtl/tap_valid_flags.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dp",   "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "clk_cal",  "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_ring", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_dp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cal_n",  "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bloemhof_imc_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/sample_checker.sv",
      "tb/bloemhof_imc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=reset_dp",
      "+test=reset_cal",
      "+test=reset_ring",
      "+test=ring",
      "+test=floors",
      "+test=tone",
      "+test=latency",
      "+test=point",
      "+test=outofband",
      "+test=overrange",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/imc_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
