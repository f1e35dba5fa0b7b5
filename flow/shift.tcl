# ============================================================================
# shift.tcl : endpoint slacks and slews for the routing shift
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg

set_thread_count $::env(THREADS)
read_platform_lefs
read_platform_liberty {SS FF}
read_db $::env(SOURCE_DB)

set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc

# Global routes of the database, or the extracted SPEF of each corner
if {[info exists ::env(SPEF_SS)]} {
    read_spef -corner SS $::env(SPEF_SS)
    read_spef -corner FF $::env(SPEF_FF)
} else {
    source $rc_script
    set_wire_rc -clock -layer $cts(wire_layer)
    estimate_parasitics -global_routing
}

set out $::env(OUT)
report_checks -path_delay max -scenes SS -format end -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 150 > $out.setup
report_checks -path_delay min -scenes FF -format end -group_path_count 40000 \
    -endpoint_path_count 1 -slack_max 40 > $out.hold

# Every pin over 200 ps is listed, so that both sides have a slew to compare
set_max_transition 200 [current_design]
report_check_types -max_slew -violators -scenes SS > $out.slew_ss
report_check_types -max_slew -violators -scenes FF > $out.slew_ff
