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
# Registers on the upper nets
# ============================================================================

set lowered 0
foreach root_name [lsort -unique [dict values $gate_roots]] {
    incr lowered [lower_upper_registers [$block findNet $root_name] cts]
}
puts "cts: $lowered registers moved from upper nets to leaf nets"

# ============================================================================
# SRAM clock gates on the register trees
# ============================================================================

# A gate takes the place of a leaf buffer. Its clock pin first joins the
# nearest net of its domain that drives leaf buffers. Below a leaf buffer it
# would land one buffer delay late.
set upper_nets [dict create]
set candidate_nets [dict create]
foreach root_name [lsort -unique [dict values $gate_roots]] {
    set nets [tree_upper_nets [$block findNet $root_name]]
    if {[llength $nets] == 0} {
        puts "cts: no net above the leaf buffers below $root_name"
        exit 1
    }
    dict set upper_nets $root_name $nets
    dict set candidate_nets $root_name [concat $nets [tree_parent_nets $nets]]
}

# The load pin of a net nearest to a point, with its distance in um; with
# tree_only set, only the clock inputs of tree cells
proc nearest_load {net x y {tree_only 0}} {
    set best NULL
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {$tree_only && (![is_tree_cell [$iterm getInst]] || [tree_input_net [$iterm getInst]] ne $net)} {
            continue
        }
        lassign [pin_centre $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return [list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set hung 0
foreach entry $gates {
    lassign $entry inst macro_pin
    set nets [dict get $upper_nets [dict get $gate_roots [$inst getName]]]
    lassign [pin_centre [$inst findITerm CLK]] x y
    set best {}
    set best_distance 1e18
    foreach net $nets {
        set distance [lindex [nearest_load $net $x $y] 1]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    incr hung
    puts [format "cts: %-28s on %s, %.1f um from its nearest pin" [$inst getName] \
        [$best getName] $best_distance]
}

# ----------------------------------------------------------------------------
# Gates moved by arrival
# ----------------------------------------------------------------------------

# The nearest net can still clock a macro well apart from its domain's
# registers: the gate's own delay into the macro pin is longer than a leaf
# buffer's, and a net whose pins lie far from the gate adds wire. Each gate
# whose macro pin lands more than cts(gate_tolerance) from the middle of its
# domain's register arrivals (the 1st to 99th percentile) moves to the net,
# among the upper nets and those one level above them within
# cts(gate_radius), whose nearest pin predicts the closest arrival: that
# pin's arrival, cts(gate_wire) per um to the gate, and the gate's own delay
# into its macro as measured. Every net a gate has been on is measured on
# the estimated wires, and each gate ends on the best one.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

proc pin_arrival_ps {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [expr {[get_property [get_pins $name] arrival_max_rise] * $::to_ps}]
}

proc domain_targets {gates} {
    set macro_insts [dict create]
    foreach entry $gates {
        dict set macro_insts [[[lindex $entry 1] getInst] getName] 1
    }
    set targets [dict create]
    foreach clock [all_clocks] {
        set values {}
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            set name [get_full_name $pin]
            if {[dict exists $macro_insts [string range $name 0 [expr {[string last / $name] - 1}]]]} {
                continue
            }
            lappend values [expr {[get_property $pin arrival_max_rise] * $::to_ps}]
        }
        if {[llength $values] == 0} {
            continue
        }
        set values [lsort -real $values]
        set low  [lindex $values [expr {int(0.01 * ([llength $values] - 1))}]]
        set high [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
        dict set targets [get_name $clock] [list [expr {($low + $high) / 2}] $low $high]
    }
    return $targets
}

proc gate_clock {macro_pin} {
    set name "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    return [get_name [lindex [get_property [get_pins $name] clocks] 0]]
}

# The enable latch of each root gate launches data into the tree at the
# falling edge, which OpenSTA would give some sinks as their latest arrival
# (a period late). Only the clock's own arc through the gate is measured.
set root_gates [get_cells -quiet {u_dp_clock.u_root_gate u_cal_clock.u_root_gate}]
if {[llength $root_gates] != 2} {
    puts "cts: [llength $root_gates] clock controller root gates found, 2 expected"
    exit 1
}
foreach gate $root_gates {
    set_disable_timing -from A2 -to Y $gate
}

estimate_parasitics -placement
set targets [domain_targets $gates]
dict for {clock target} $targets {
    puts [format "cts: %s registers from %.1f to %.1f ps, gates aimed at %.1f ps" \
        $clock [lindex $target 1] [lindex $target 2] [lindex $target 0]]
}

# A gate this far from its domain is a fault of the measurement, not of
# the tree, and the stage stops rather than move gates on it
foreach entry $gates {
    lassign $entry inst macro_pin
    set error [expr {[pin_arrival_ps $macro_pin] - [lindex [dict get $targets [gate_clock $macro_pin]] 0]}]
    if {abs($error) > $cts(gate_fault)} {
        puts [format "cts: %s lands %+.1f ps from its domain's middle, beyond %.0f ps: arrivals not measured as meant" \
            [$inst getName] $error $cts(gate_fault)]
        exit 1
    }
}

set tried [dict create]
for {set round 1} {$round <= $cts(gate_rounds)} {incr round} {
    set moved 0
    foreach entry $gates {
        lassign $entry inst macro_pin
        set clock_pin [$inst findITerm CLK]
        set target  [lindex [dict get $targets [gate_clock $macro_pin]] 0]
        set arrival [pin_arrival_ps $macro_pin]
        set error   [expr {$arrival - $target}]
        set current [$clock_pin getNet]
        dict set tried [$inst getName] [$current getName] $error
        if {abs($error) <= $cts(gate_tolerance)} {
            continue
        }
        set own_delay [expr {$arrival - [pin_arrival_ps $clock_pin]}]
        lassign [pin_centre $clock_pin] x y
        set best NULL
        set best_error [expr {abs($error)}]
        set best_predicted $error
        foreach net [dict get $candidate_nets [dict get $gate_roots [$inst getName]]] {
            if {[dict exists $tried [$inst getName] [$net getName]]} {
                continue
            }
            lassign [nearest_load $net $x $y 1] load distance
            if {$load eq "NULL" || $distance > $cts(gate_radius)} {
                continue
            }
            set predicted [expr {[pin_arrival_ps $load] + $cts(gate_wire) * $distance + $own_delay - $target}]
            if {abs($predicted) < $best_error} {
                set best $net
                set best_error [expr {abs($predicted)}]
                set best_predicted $predicted
            }
        }
        if {$best eq "NULL"} {
            continue
        }
        puts [format "cts: round %d %-28s %+.1f ps on %s, %+.1f ps predicted on %s" $round \
            [$inst getName] $error [$current getName] \
            $best_predicted [$best getName]]
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
    }
    if {$moved == 0} {
        break
    }
    estimate_parasitics -placement
}

# Each gate on the best net measured
set returned 0
foreach entry $gates {
    lassign $entry inst macro_pin
    set clock_pin [$inst findITerm CLK]
    set target [lindex [dict get $targets [gate_clock $macro_pin]] 0]
    dict set tried [$inst getName] [[$clock_pin getNet] getName] [expr {[pin_arrival_ps $macro_pin] - $target}]
    set best_name {}
    set best_error 1e18
    dict for {name error} [dict get $tried [$inst getName]] {
        if {abs($error) < $best_error} {
            set best_name $name
            set best_error [expr {abs($error)}]
        }
    }
    if {$best_name ne [[$clock_pin getNet] getName]} {
        $clock_pin disconnect
        $clock_pin connect [$block findNet $best_name]
        incr returned
    }
}
if {$returned} {
    estimate_parasitics -placement
}
foreach entry $gates {
    lassign $entry inst macro_pin
    set target [lindex [dict get $targets [gate_clock $macro_pin]] 0]
    puts [format "cts: %-28s on %-34s macro pin %+.1f ps from its domain's middle" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] [expr {[pin_arrival_ps $macro_pin] - $target}]]
}
foreach gate $root_gates {
    unset_disable_timing -from A2 -to Y $gate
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
