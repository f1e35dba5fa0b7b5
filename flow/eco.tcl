# ============================================================================
# eco.tcl : extracted timing of the routed database, ahead of the final views
# ============================================================================
#
# The ECO stage extracts parasitics with the platform's rules, times SS and
# FF, and writes the figures and the electrical misses to build/reports. It
# changes nothing: 9_eco.odb is a file copy of 9_route.odb. The extracted
# database is not written, because the extractor reorders the routed wires,
# and in run R1 the database written after extraction had lost 24 patch
# shapes on M2, which the sign-off's lvs check then missed in the GDS.
#
# A repair round here (incremental global route, wires of the touched nets
# destroyed, detailed route) was tried on run B1's routed database as trial
# B2. Its detailed route reported 4,196,810 violations after the first
# iteration and "pin not visited" on nets it had not touched, and was
# stopped. Until that is understood, slew, capacitance, setup, hold, port
# buffers and clock leaves are repaired after global route
# (groute_route.tcl), and what remains after routing is reported here.

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg
source $::env(ROOT)/flow/clock_tree.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_platform_lefs
read_platform_liberty {SS FF}
read_db $build/9_route.odb

set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/reports/eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/reports/eco.spef
}
report_flow_timing eco $build/reports/eco.json
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $build/reports/eco_hold.rpt

file copy -force $build/9_route.odb $build/9_eco.odb
