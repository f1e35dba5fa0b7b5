# ============================================================================
# slice_carry.sby : carry of slice accumulator g_sum[12] kept through clear
# ============================================================================

[tasks]
proof
control
reach

[options]
mode prove

[engines]
abc pdr

[script]
proof: read_slang imc_pkg.sv sync_bit.sv hs_sender.sv hs_receiver.sv tap_valid_flags.sv solve_sequencer.sv cal_control.sv booth_encoder.sv slice_accumulator.sv ls_accumulator.sv slice_carry.sv --top slice_carry_top
control: read_slang -D CONTROL imc_pkg.sv sync_bit.sv hs_sender.sv hs_receiver.sv tap_valid_flags.sv solve_sequencer.sv cal_control.sv booth_encoder.sv slice_accumulator.sv ls_accumulator.sv slice_carry.sv --top slice_carry_top
reach: read_slang -D REACH imc_pkg.sv sync_bit.sv hs_sender.sv hs_receiver.sv tap_valid_flags.sv solve_sequencer.sv cal_control.sv booth_encoder.sv slice_accumulator.sv ls_accumulator.sv slice_carry.sv --top slice_carry_top
prep -top slice_carry_top

[files]
../../rtl/imc_pkg.sv
../../rtl/sync_bit.sv
../../rtl/hs_sender.sv
../../rtl/hs_receiver.sv
../../rtl/tap_valid_flags.sv
../../rtl/solve_sequencer.sv
../../rtl/cal_control.sv
../../rtl/booth_encoder.sv
../../rtl/slice_accumulator.sv
../../rtl/ls_accumulator.sv
slice_carry.sv
