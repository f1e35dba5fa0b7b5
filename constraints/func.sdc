# ============================================================================
# func.sdc : functional mode, test_mode and scan_en low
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

# The root gates pass the raw functional clock, their enable latches held
# open, and the ring mux passes clk_ring, so scan_clk reaches no register in
# this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, derates, resets and crossings
source constraints/interfaces.sdc
bound_handshakes
gate_enable_checks

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# clk_dp: converter, reference word and corrected samples
set outside [at_mean_arrival clk_dp]
set_input_delay  {*}$outside -max 400 [get_ports {adc_data adc_ovr}]
set_input_delay  {*}$outside -min 0   [get_ports {adc_data adc_ovr}]
set_input_delay  {*}$outside -max 450 [get_ports {ref_data ref_strobe}]
set_input_delay  {*}$outside -min 0   [get_ports {ref_data ref_strobe}]
set_output_delay {*}$outside -max 450 [get_ports {out_data out_ovr out_valid}]
set_output_delay {*}$outside -min 0   [get_ports {out_data out_ovr out_valid}]

# clk_ring: register ring
set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 10000 [get_ports {ring_in_data ring_in_frame}]
set_input_delay  {*}$outside -min 0     [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$outside -max 10000 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$outside -min 0     [get_ports {ring_out_data ring_out_frame}]

# Scan chain ends and test controls
scan_port_budgets
