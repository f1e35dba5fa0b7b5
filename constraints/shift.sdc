# ============================================================================
# shift.sdc : shift mode, test_mode and scan_en high
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_dp   -period 1000  [get_ports clk_dp]
create_clock -name clk_cal  -period 1250  [get_ports clk_cal]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_dp]
set_clock_uncertainty -hold  10 [get_clocks clk_dp]
set_clock_uncertainty -setup 40 [get_clocks {clk_cal clk_ring scan_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk_cal clk_ring scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------

# scan_clk reaches every scan register and SRAM through the test side of all
# three roots. clk_dp and clk_cal still clock the pulse generators and the
# enable latches, but the root gates hold their functional terms closed, so
# the latched enables need no gating check in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers, derates and resets
source constraints/interfaces.sdc

# The handshakes are not bounded here. Every register runs on scan_clk, so
# their paths are ordinary single-clock paths and keep their hold checks.

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every data port is clocked by scan_clk here, at half its period
set outside [at_mean_arrival scan_clk]
set data_inputs  [get_ports {adc_data adc_ovr ref_data ref_strobe ring_in_data ring_in_frame
                             scan_in scan_en test_mode}]
set data_outputs [get_ports {out_data out_ovr out_valid ring_out_data ring_out_frame scan_out}]
set_input_delay  {*}$outside -max 5000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
