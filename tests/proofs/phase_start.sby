# ============================================================================
# phase_start.sby : solve sequencer phase kept at start mutant
# ============================================================================

[tasks]
proof
control

[options]
proof: mode prove
proof: depth 4
control: mode bmc
control: depth 6

[engines]
smtbmc yices

[script]
proof: read_slang imc_pkg.sv solve_sequencer.sv phase_start.sv --top solve_sequencer
control: read_slang -D CONTROL imc_pkg.sv solve_sequencer.sv phase_start.sv --top solve_sequencer
prep -top solve_sequencer

[files]
../../rtl/imc_pkg.sv
../../rtl/solve_sequencer.sv
phase_start.sv
