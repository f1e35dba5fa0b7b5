# ============================================================================
# eco.tcl : repair on the routed database with extracted parasitics
# ============================================================================
#
# One scripted round on 9_route.odb:
#   1. extract parasitics with the platform's rules and time SS and FF;
#   2. put a buffer at each switching input port that meets logic directly;
#   3. split the clock leaf nets whose sinks see a slow clock edge, so that
#      each half has a driver of its own at the same depth of the tree;
#   4. repair slew, capacitance, setup and hold;
#   5. legalize, destroy the wires of every net whose pins changed, and route
#      them again (incremental global route, then detailed route).
# It stops with an error where a step cannot be checked.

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
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $fp(signal_layers) -] -clock [join $cts(trunk_layers) -]

set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/reports/eco_before.spef
}
report_flow_timing eco_before $build/reports/eco_before.json

# ============================================================================
# Repair
# ============================================================================

# Every instance's place and master before repair, so that the nets of
# new, resized or moved cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets whose pins change without any instance on them changing
set extra_touched [dict create]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Inputs that switch and meet logic with no buffer between get one at their
# pin. Clock ports feed the tree's root buffers or the clock controllers'
# muxes, and test_mode and scan_en are held by case analysis in every mode.
set port_skip {clk_dp clk_cal clk_ring scan_clk test_mode scan_en}
set port_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $port_skip $name] >= 0} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set dbu [$block getDbUnitsPerMicron]
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
        puts "eco: port net [$net getName] not found by the timer"
        exit 1
    }
    insert_buffer -buffer_cell $eco(port_buffer) -net $sta_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_port_buf_$port_count -net_name eco_port_net_$port_count
    # The port must now reach the new buffer alone (the buffer takes the
    # loads' net, and the port gets the new one)
    set iterms [[$bterm getNet] getITerms]
    set first [expr {[llength $iterms] ? [[lindex $iterms 0] getInst] : "NULL"}]
    if {[llength $iterms] != 1 ||
            [[$first getMaster] getName] ne $eco(port_buffer) ||
            ![string match "*eco_port_buf_$port_count*" [$first getName]]} {
        puts "eco: port $name meets [llength $iterms] pins after buffering"
        exit 1
    }
    puts "eco: $name buffered by [$first getName]"
    incr port_count
}
puts "eco: $port_count input ports buffered"

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# A leaf net whose slowest sink edge exceeds the limit at SS is split in two
# along the longer side of its sinks' box. The half away from the driver gets
# a new buffer of the same master, driven by the same net, at its centroid, so
# both halves stay at the same depth of the tree. Both drivers are then sized
# to the leaf buffer given in the configuration.
proc worst_sink_slew_ps {net_name} {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# The tree builder names its nets clknet_*; a leaf net has a sink that is not
# a tree buffer
set leaves {}
foreach net [$block getNets] {
    if {[string match {clknet_*} [$net getName]] && ![is_trunk $net]} {
        lappend leaves $net
    }
}
if {[llength $leaves] == 0} {
    puts "eco: no clock leaf net found"
    exit 1
}
set split_count 0
foreach leaf $leaves {
    set driver [driver_iterm $leaf]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        continue
    }
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    set worst [worst_sink_slew_ps [$leaf getName]]
    if {$worst <= $eco(clock_sink_slew_ss) || [llength $sinks] < 2} {
        continue
    }
    # Split along the longer side of the sinks' box, at the median
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks {
        list $iterm [lindex [pin_centre $iterm] $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    set low  [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 0}]
    set high [lmap pair [lrange $ordered $half end] {lindex $pair 0}]
    # The driver keeps the half on its side
    set dcoord [lindex [pin_centre $driver] $axis]
    set median [lindex $ordered $half 1]
    set moved [expr {$dcoord < $median ? $high : $low}]
    set sx 0
    set sy 0
    foreach iterm $moved {
        lassign [pin_centre $iterm] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $moved]
    set old_inst [$driver getInst]
    set input [$old_inst findITerm A]
    set upstream [$input getNet]
    set master [[ord::get_db] findMaster $eco(clock_leaf_buffer)]
    if {$master eq "NULL" || $upstream eq "NULL"} {
        puts "eco: cannot split [$leaf getName]"
        exit 1
    }
    set new_inst [odb::dbInst_create $block $master eco_clk_split_$split_count]
    set new_net [odb::dbNet_create $block eco_clk_split_net_$split_count]
    $new_net setSigType CLOCK
    $new_inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $new_inst setPlacementStatus PLACED
    [$new_inst findITerm A] connect $upstream
    [$new_inst findITerm Y] connect $new_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $new_net
    }
    if {[[$old_inst getMaster] getName] ne $eco(clock_leaf_buffer)} {
        $old_inst swapMaster $master
    }
    dict set extra_touched [$leaf getName] $leaf
    dict set extra_touched [$upstream getName] $upstream
    dict set extra_touched [$new_net getName] $new_net
    puts [format "eco: split %s (%d sinks, worst %.1f ps at SS): %d sinks to %s" \
        [$leaf getName] [llength $sinks] $worst $n [$new_inst getName]]
    incr split_count
}
puts "eco: $split_count of [llength $leaves] clock leaf nets split"

# ----------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# ----------------------------------------------------------------------------

repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $extra_touched {
    dict set touched $name $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_iterations 100
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "eco: placement is not legal: $message"
    exit 1
}

detailed_route \
    -droute_end_iter $route(end_iteration) \
    -output_drc $build/reports/eco.drc \
    -verbose 1

# Electrical and timing figures of the repaired netlist, on the extracted
# parasitics of the old wires and estimates for the new ones
report_flow_timing eco_after $build/reports/eco_after.json
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.rpt

write_db $build/9_eco.odb
