# ============================================================================
# capture.sdc : capture mode, test_mode high and scan_en low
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

# clk_dp and clk_cal reach their registers through the root gates, which pass
# only the pulses that the enable latches allow, and the ring mux passes
# clk_ring
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free so that its fall is timed below. The three clock
# roots take its capture value at their own select pins instead.
set_case_analysis 0 [get_pins {u_dp_clock.u_root_gate/B2 u_cal_clock.u_root_gate/B2}]
set_case_analysis 1 [get_pins {u_dp_clock.u_root_gate/A3 u_cal_clock.u_root_gate/A3}]
set_case_analysis 0 [get_pins u_ring_clock.u_mux.u_mux/A2]
set_case_analysis 1 [get_pins u_ring_clock.u_mux.u_mux/B2]

# Drivers, derates, resets and crossings
source constraints/interfaces.sdc
bound_handshakes
gate_enable_checks

# ----------------------------------------------------------------------------
# Fall of scan_en
# ----------------------------------------------------------------------------

# A clock controller passes its first capture pulse three functional cycles
# after the fall of scan_en reaches its synchronizer. Every scan enable, SRAM
# clock gate enable and SRAM access pin is bounded to one clk_dp period from
# the port, well inside that time. scan_en then stays low for the whole
# capture, so there is no hold check. The zero input delay gives the bound a
# clocked start and adds nothing to it.
set_input_delay 0 -clock scan_clk [get_ports scan_en]
bound_crossing [get_ports scan_en] [get_clocks {clk_dp clk_cal clk_ring}]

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

# Scan chain ends and test_mode. scan_en has its bound above instead.
scan_port_budgets test_mode
