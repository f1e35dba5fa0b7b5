# ============================================================================
# groute_route.tcl : global route, then repair on its parasitics
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg
source $::env(ROOT)/flow/clock_tree.tcl
source $::env(ROOT)/flow/repair.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)

# With timing views loaded each congestion iteration took about 40 s
# against 2 s without, so the first global route runs before the views are
# read. The repair that follows works on the routes' own parasitics.
read_platform_lefs
read_db $build/8_groute_in.odb

set_routing_layers -signal [join $fp(signal_layers) -] -clock [join $cts(trunk_layers) -]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_overflow {route_log} {
    set overflow -1
    foreach line [split $route_log "\n"] {
        regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
    }
    return $overflow
}

tee -variable route_log {global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/congestion.rpt}
set overflow [route_overflow $route_log]
if {$overflow != 0} {
    puts "groute: overflow $overflow"
    exit 1
}

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Run B1 repaired only on placement estimates, and its routed pair-SRAM
# write-data nets missed setup by 662.7 ps at SS with 718 slew misses; its
# clock leaves reached 101.6 ps of slew at TT, and 15 inputs met logic with
# no buffer. All of it is repaired here, before detailed routing.
read_platform_liberty {SS FF}
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use

set block [ord::get_db_block]
estimate_parasitics -global_routing
report_flow_timing groute_before $build/reports/groute_before.json

global_route -start_incremental
# The placement is legal already; this pass sets up the legalizer, which
# insert_buffer calls for each new buffer (without it openroad stops on a
# floating-point exception in dpl::Opendp::pointOffMacro)
detailed_placement
buffer_bare_inputs $block $repair(port_buffer) groute
split_slow_clock_leaves $block $repair(clock_leaf_buffer) $repair(clock_sink_slew_ss) groute
estimate_parasitics -global_routing
# func.sdc holds test_mode and scan_en by case analysis, so
# repair_design does not see the nets they drive to the three clock
# controllers (0.35 to 0.50 ns of slew at SS in runs B1 and R1). The
# constants are lifted for this repair, as for scan_en in groute.tcl, and
# set again.
unset_case_analysis [get_ports {test_mode scan_en}]
set gates [release_sram_clock_gates $block groute]
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $repair(hold_margin)
hold_sram_clock_gates $gates groute
detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "groute: placement is not legal: $message"
    exit 1
}
tee -variable route_log {global_route -end_incremental -congestion_iterations 100 -verbose}
set overflow [route_overflow $route_log]
if {$overflow > 0} {
    puts "groute: overflow $overflow after repair"
    exit 1
}

estimate_parasitics -global_routing
report_flow_timing groute_after $build/reports/groute_after.json
report_check_types -max_slew -max_capacitance -violators > $build/reports/groute_electrical.rpt

# The kit's technology LEF has no antenna rules, so the check is run for
# the record and no diode is inserted.
check_antennas

write_db $build/8_groute.odb
