# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg
source $::env(ROOT)/flow/clock_tree.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_platform_lefs
read_platform_liberty {SS FF}
read_db $build/6_stitch.odb
read_sdc $::env(ROOT)/constraints/func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use
set_routing_layers -signal [join $fp(signal_layers) -] -clock [join $cts(trunk_layers) -]

# ============================================================================
# SRAM clock gates off the tree
# ============================================================================

# Each SRAM clock pin is driven by its own clock gate. The gates' clock pins
# are taken off, so that the tree builder sees only the registers, and each
# gate is moved beside its macro's clock pin.
set dbu        [$block getDbUnitsPerMicron]
set gates      {}
set gate_roots [dict create]
foreach inst [$block getInsts] {
    if {![string match $cts(gate_cells) [[$inst getMaster] getName]]} {
        continue
    }
    set clock  [$inst findITerm CLK]
    set output [[$inst findITerm GCLK] getNet]
    if {[$clock getNet] eq "NULL" || $output eq "NULL"} {
        puts "cts: clock gate [$inst getName] is not connected"
        exit 1
    }
    set macro_pins {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        }
    }
    if {[llength $macro_pins] != 1 || [llength [$output getITerms]] != 2} {
        puts "cts: clock gate [$inst getName] must drive exactly one SRAM clock pin"
        exit 1
    }
    set macro_pin [lindex $macro_pins 0]
    lappend gates [list $inst $macro_pin]
    dict set gate_roots [$inst getName] [[$clock getNet] getName]
    $clock disconnect

    # Just outside the macro edge nearest to its pin; legalized after repair
    lassign [pin_centre $macro_pin] x y
    set box [[$macro_pin getInst] getBBox]
    set width [[$inst getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $width}]
    } else {
        set x [expr {[$box xMax]}]
    }
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $output setSigType CLOCK
}
if {[llength $gates] != $cts(gate_count)} {
    puts "cts: [llength $gates] SRAM clock gates found, $cts(gate_count) expected"
    exit 1
}

# ============================================================================
# Trees
# ============================================================================


clock_tree_synthesis \
    -root_buf $cts(root_buffer) \
    -buf_list $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -apply_ndr none \
    -repair_clock_nets

# The latency balancer pads the controller's own flops with delay buffers
# to the depth of the root's tree. They stay, since every flop of a domain
# counts in its skew.

# ============================================================================
# SRAM clock gates on the register trees
# ============================================================================

# A gate takes the place of a leaf buffer. Its clock pin joins the nearest
# net of its domain that drives leaf buffers, so its macro pin is clocked
# together with the domain's flops. Below a leaf buffer it would land one
# buffer delay late.
set upper_nets [dict create]
foreach root_name [lsort -unique [dict values $gate_roots]] {
    set nets [tree_upper_nets [$block findNet $root_name]]
    if {[llength $nets] == 0} {
        puts "cts: no net above the leaf buffers below $root_name"
        exit 1
    }
    dict set upper_nets $root_name $nets
}

set hung 0
foreach entry $gates {
    lassign $entry inst macro_pin
    set nets [dict get $upper_nets [dict get $gate_roots [$inst getName]]]
    lassign [pin_centre [$inst findITerm CLK]] x y
    set best {}
    set best_distance 1e18
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [pin_centre $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    [$inst findITerm CLK] connect $best
    incr hung
    puts [format "cts: %-28s on %s, %.1f um from its nearest pin" [$inst getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

# The ICG cells are on the dont-use list, so a resized gate could never be
# restored, and a buffer on the gate-to-macro net would clock the macro late.
foreach entry $gates {
    lassign $entry inst macro_pin
    $inst setDoNotTouch 1
    [$macro_pin getNet] setDoNotTouch 1
}

# ============================================================================
# Timing repair
# ============================================================================

# Port delays follow the mean clock arrival, so the constraints are read
# again with the trees in place.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100 -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)

detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "cts: placement is not legal: $message"
    exit 1
}

# Gate placement
set far 0
foreach entry $gates {
    lassign $entry inst macro_pin
    lassign [pin_centre [$inst findITerm GCLK]] x y
    lassign [pin_centre $macro_pin] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    puts [format "cts: %-28s %5.1f um from %s/%s" [$inst getName] $distance \
        [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName]]
    if {$distance > $cts(gate_distance)} {
        incr far
    }
}
if {$far} {
    puts "cts: $far clock gates more than $cts(gate_distance) um from their SRAM clock pins"
    exit 1
}

# ============================================================================
# Trunk rule
# ============================================================================

# Trunk nets keep one free track on each side on M6 and M7. The layers'
# width table has no double width, so only the spacing is widened.
create_ndr -name clock_trunk -spacing [list [join $cts(trunk_layers) :] $cts(trunk_spacing)]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [is_trunk $net]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: $hung SRAM clock gates hung above leaf buffers, $trunks trunk nets on the wide rule"

estimate_parasitics -placement
write_db $build/7_cts_func.odb
report_flow_timing cts $build/reports/cts.json
