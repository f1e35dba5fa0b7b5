# ============================================================================
# groute.tcl : scan enable tree ahead of global route
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg

set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_platform_lefs
read_platform_liberty SS
read_db $build/7_cts.odb

set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc

source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use

# ============================================================================
# Scan enable tree
# ============================================================================

# func.sdc holds scan_en by case analysis, so no repair so far has seen
# its 18,500 loads. The constant is lifted for the one repair that builds
# its buffer tree, and set again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "groute: placement is not legal: $message"
    exit 1
}

write_db $build/8_groute_in.odb
