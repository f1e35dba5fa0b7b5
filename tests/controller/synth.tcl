# ============================================================================
# synth.tcl : Yosys netlist of the three clock roots alone
# ============================================================================

# run.py sets ROOT, CONTROLLER_RTL and CONTROLLER_OUT in the environment
yosys -import
source $::env(ROOT)/flow/platform.tcl

set rtl_dir $::env(CONTROLLER_RTL)
set out_dir $::env(CONTROLLER_OUT)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib [corner_liberty SS] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top controller_roots --ignore-assertions \
    $rtl_dir/imc_pkg.sv $rtl_dir/clock_controller.sv $rtl_dir/clock_mux.sv \
    $rtl_dir/ring_clock_mux.sv $::env(ROOT)/tests/controller/controller_roots.sv
hierarchy -check -top controller_roots

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Same steps and flavours as the block's synthesis, so the instance and
# register names match those of the full netlist
synth -top controller_roots -flatten -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $liberty(SS,$vt_flops) end] {*}$dont_use_args
opt
setundef -zero

set map_args {}
foreach vt $vt_synthesis {
    foreach lib $liberty(SS,$vt) {
        lappend map_args -liberty $lib
    }
}
abc -D 500 {*}$map_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out_dir/controller_roots.v
