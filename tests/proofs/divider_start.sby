# ============================================================================
# divider_start.sby : divider start never meets a running divide
# ============================================================================

[tasks]
proof
control

[options]
mode prove
aigsmt none

[engines]
abc pdr

[script]
proof: read_slang imc_pkg.sv prefix_network.sv prefix_adder.sv sequential_divider.sv cholesky_solver.sv divider_start.sv --top cholesky_solver
control: read_slang -D CONTROL imc_pkg.sv prefix_network.sv prefix_adder.sv sequential_divider.sv cholesky_solver.sv divider_start.sv --top cholesky_solver
prep -top cholesky_solver

[files]
../../rtl/imc_pkg.sv
../../rtl/prefix_network.sv
../../rtl/prefix_adder.sv
../../rtl/sequential_divider.sv
../../rtl/cholesky_solver.sv
divider_start.sv
