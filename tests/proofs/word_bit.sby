# ============================================================================
# word_bit.sby : pair-group word bit 4 mutant
# ============================================================================

[tasks]
proof
control

[options]
proof: mode prove
proof: depth 6
control: mode bmc
control: depth 12

[engines]
smtbmc yices

[script]
proof: read_slang imc_pkg.sv sync_bit.sv hs_sender.sv block_controller.sv word_bit.sv --top block_controller
control: read_slang -D CONTROL imc_pkg.sv sync_bit.sv hs_sender.sv block_controller.sv word_bit.sv --top block_controller
prep -top block_controller

[files]
../../rtl/imc_pkg.sv
../../rtl/sync_bit.sv
../../rtl/hs_sender.sv
../../rtl/block_controller.sv
word_bit.sv
