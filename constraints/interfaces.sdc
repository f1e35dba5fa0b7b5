# ============================================================================
# interfaces.sdc : drivers, derates, resets and crossings of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_dp clk_cal clk_ring scan_clk}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Scan and test ports
# ----------------------------------------------------------------------------

# Clock that a scan port meets at its inner end, in this mode. No chain mixes
# domains, so outside shift a chain end is timed against its own domain.
# Ports that reach no register yet, before stitching, take scan_clk.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        set instance [get_cells -quiet -of_objects $end]
        set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
        if {[llength $instance] && [llength $clock_pin]} {
            foreach clock [get_property $clock_pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return scan_clk
}

# Half a period each way at every chain end, and on the test controls
proc scan_port_budgets {{controls {scan_en test_mode}}} {
    set inputs  [dict create]
    set outputs [dict create]
    foreach port [get_ports scan_in*] {
        dict lappend inputs [chain_clock $port] $port
    }
    foreach port [get_ports scan_out*] {
        dict lappend outputs [chain_clock $port] $port
    }

    foreach clock [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]] {
        set half    [expr {[get_property [get_clocks $clock] period] / 2.0}]
        set outside [at_mean_arrival $clock]
        if {[dict exists $inputs $clock]} {
            set_input_delay  {*}$outside -max $half [dict get $inputs $clock]
            set_input_delay  {*}$outside -min 0     [dict get $inputs $clock]
        }
        if {[dict exists $outputs $clock]} {
            set_output_delay {*}$outside -max $half [dict get $outputs $clock]
            set_output_delay {*}$outside -min 0     [dict get $outputs $clock]
        }
    }

    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 5000 [get_ports $controls]
    set_input_delay {*}$outside -min 0    [get_ports $controls]
}

# ----------------------------------------------------------------------------
# Exception helpers
# ----------------------------------------------------------------------------

# Leaf cells by name pattern. A pattern that matches nothing stops the read,
# because a crossing left unbounded would otherwise go unnoticed.
proc crossing_cells {patterns} {
    set found [get_cells -quiet $patterns]
    if {![llength $found]} {
        error "interfaces.sdc: no cells match $patterns"
    }
    return $found
}

# A bound of one clk_dp period on a crossing, with the hold check removed
proc bound_crossing {from to} {
    set_max_delay 1000 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# ----------------------------------------------------------------------------
# Resets and static test pins
# ----------------------------------------------------------------------------

# Each reset port sets its reset synchronizer and clears its clock controller
# asynchronously, so it has no input delay and is bounded to those pins alone
foreach port {rst_dp_n rst_cal_n rst_ring_n} {
    set cleared [get_fanout -from [get_ports $port] -endpoints_only -flat]
    bound_crossing [get_ports $port] $cleared
}

# The pulse counts are held for a whole capture pattern and read only by the
# pulse generators, so they are bounded like a reset
set pulse_ports [get_ports {test_dp_pulses test_cal_pulses}]
bound_crossing $pulse_ports [get_fanout -from $pulse_ports -endpoints_only -flat]

# ----------------------------------------------------------------------------
# Handshake crossings
# ----------------------------------------------------------------------------

# Every crossing below is a four-phase handshake. A request or acknowledge
# level goes to a synchronizer first stage, and the held data and response
# are sampled only after that level has passed both stages, so each is bounded
# to one clk_dp period with no hold check.
proc bound_handshakes {} {
    # Pair groups, dp to cal. The sender ignores the aborted flag, because the
    # block count in cal catches a lost group.
    bound_crossing [crossing_cells u_dp_control/group_req*] \
                   [crossing_cells u_cal_control/u_group_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_dp_control/group_data*] [get_clocks clk_cal]
    bound_crossing [crossing_cells u_cal_control/group_ack*] \
                   [crossing_cells u_dp_control/u_block_controller.u_group_sender.u_ack_sync.first*]

    # Tap read lock, dp to cal, answered with the point's valid flags
    bound_crossing [crossing_cells u_dp_control/lock_req*] \
                   [crossing_cells u_cal_control/u_lock_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_dp_control/lock_data*] [get_clocks clk_cal]
    bound_crossing [crossing_cells u_cal_control/lock_ack*] \
                   [crossing_cells u_dp_control/u_lock_sender.u_ack_sync.first*]
    bound_crossing [crossing_cells {u_cal_control/lock_aborted* u_cal_control/lock_response*}] \
                   [get_clocks clk_dp]

    # Tap announce, cal to dp. dp rereads its own point whatever the
    # announcement names, and cal never repeats one, so neither the announced
    # point nor the aborted flag is read and neither has a path to bound.
    bound_crossing [crossing_cells u_cal_control/announce_req*] \
                   [crossing_cells u_dp_control/u_announce_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_dp_control/announce_ack*] \
                   [crossing_cells u_cal_control/u_announce_sender.u_ack_sync.first*]

    # Settings copy, ring to dp
    bound_crossing [crossing_cells u_ring_client/settings_dp_req*] \
                   [crossing_cells u_dp_control/u_settings_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_ring_client/settings_dp_data*] [get_clocks clk_dp]
    bound_crossing [crossing_cells u_dp_control/settings_dp_ack*] \
                   [crossing_cells u_ring_client/u_settings_dp.u_ack_sync.first*]
    bound_crossing [crossing_cells u_dp_control/settings_dp_aborted*] [get_clocks clk_ring]

    # Settings copy, ring to cal
    bound_crossing [crossing_cells u_ring_client/settings_cal_req*] \
                   [crossing_cells u_cal_control/u_settings_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_ring_client/settings_cal_data*] [get_clocks clk_cal]
    bound_crossing [crossing_cells u_cal_control/settings_cal_ack*] \
                   [crossing_cells u_ring_client/u_settings_cal.u_ack_sync.first*]
    bound_crossing [crossing_cells u_cal_control/settings_cal_aborted*] [get_clocks clk_ring]

    # Ring access, ring to dp, answered with the read word
    bound_crossing [crossing_cells u_ring_client/access_dp_req*] \
                   [crossing_cells u_dp_control/u_access_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_ring_client/access_dp_data*] [get_clocks clk_dp]
    bound_crossing [crossing_cells u_dp_control/access_dp_ack*] \
                   [crossing_cells u_ring_client/u_access_dp.u_ack_sync.first*]
    bound_crossing [crossing_cells {u_dp_control/access_dp_aborted* u_dp_control/access_dp_response*}] \
                   [get_clocks clk_ring]

    # Ring access, ring to cal, answered with the read word
    bound_crossing [crossing_cells u_ring_client/access_cal_req*] \
                   [crossing_cells u_cal_control/u_access_receiver.u_req_sync.first*]
    bound_crossing [crossing_cells u_ring_client/access_cal_data*] [get_clocks clk_cal]
    bound_crossing [crossing_cells u_cal_control/access_cal_ack*] \
                   [crossing_cells u_ring_client/u_access_cal.u_ack_sync.first*]
    bound_crossing [crossing_cells {u_cal_control/access_cal_aborted* u_cal_control/access_cal_response*}] \
                   [get_clocks clk_ring]

    # Settings requests, dp and cal to ring, levels into their own synchronizers
    bound_crossing [crossing_cells u_dp_control/settings_dp_want*] \
                   [crossing_cells u_ring_client/u_dp_want_sync.first*]
    bound_crossing [crossing_cells u_cal_control/have_settings*] \
                   [crossing_cells u_ring_client/u_cal_want_sync.first*]
}

# ----------------------------------------------------------------------------
# Controller enable latches
# ----------------------------------------------------------------------------

# OpenSTA infers no clock gating check on the AO32 root gate, so the latched
# enable gets its gating checks as data checks against the functional clock
# at the gate. It must settle before that clock rises and hold until it falls.
proc gate_enable_checks {} {
    foreach controller {u_dp_clock u_cal_clock} {
        set gate_clock  [get_pins $controller.u_root_gate/A1]
        set gate_enable [get_pins $controller.u_root_gate/A2]

        # Enable settled before the clock rises at the gate, held until it falls
        set_data_check -rise_from $gate_clock -to $gate_enable -setup 0
        set_data_check -fall_from $gate_clock -to $gate_enable -hold 0

        # Setup at the rising edge after the falling edge that opened the latch
        set_multicycle_path -setup 1 -to $gate_enable

        # Hold at that falling edge, not a cycle later. The controller
        # simulation with SDF at SS and FF checks the pulses that this guards
        # (their count, none under 45% of the period).
        set_multicycle_path -hold -1 -to $gate_enable
    }
}
