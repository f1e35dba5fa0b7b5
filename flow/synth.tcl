# ============================================================================
# synth.tcl : Yosys synthesis at the SS corner
# ============================================================================

yosys -import
source $::env(ROOT)/flow/platform.tcl

set top    $::env(TOP)
set build  $::env(BUILD)
set units  {input_stage equalizer resampler ls_accumulator cholesky_solver
            ring_client dp_control cal_control}
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and SRAMs stay black boxes with the ports of their Liberty
foreach lib [corner_liberty SS] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The interpolator builds its tap tables with constant functions whose loops
# pass the frontend's default limit of 4000 iterations
read_slang --top $top --keep-hierarchy --ignore-assertions --unroll-limit 100000 \
    {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Unit hierarchy
# ----------------------------------------------------------------------------

# The frontend names each instance's module after its path, so every unit is
# renamed back to its own name for the floorplan and the reports.
foreach unit $units {
    set found [tee -q -s result.string select -list-mod "${unit}\$*"]
    set found [split [string trim $found] "\n"]
    if {[llength $found] != 1} {
        error "unit $unit has [llength $found] module(s) in the design"
    }
    yosys rename [lindex $found 0] $unit
    chtype -map [lindex $found 0] $unit
    setattr -mod -set keep_hierarchy 1 $unit
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Kogge-Stone carries and Booth multipliers. The kit's full-adder map and the
# generic ABC pass are left out, because both give slower arithmetic here.
synth -top $top -flatten -booth -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

opt -purge

# Register cells are named after the nets they drive, bit by bit, so that
# equivalence and the scan swap find the RTL names.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set flop_liberty [lindex $liberty(SS,$vt_flops) end]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set map_args {}
foreach vt $vt_synthesis {
    foreach lib $liberty(SS,$vt) {
        lappend map_args -liberty $lib
    }
}
lappend map_args {*}$dont_use_args

set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell [lindex $min_buffer 0]"
puts $stream "set_load 3.9"
close $stream
lappend map_args -constr $constraints

# Delay targets in ps, by clock domain. They sit near half the period because
# the mapper trades delay for area up to its target. At a full period it built
# ripple carries with 155 ps left in the equalizer, and at 500 ps it met 530 ps
# of slack with 1% fewer cells.
abc -D 500   {*}$map_args $top input_stage equalizer resampler dp_control
abc -D 650   {*}$map_args ls_accumulator cholesky_solver cal_control
abc -D 10000 {*}$map_args ring_client

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_args {}
foreach lib [corner_liberty SS] {
    lappend stat_args -liberty $lib
}

tee -o $build/reports/synth_check.txt check
tee -o $build/1_synth.stat stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
