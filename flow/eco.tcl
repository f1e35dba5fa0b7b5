# ============================================================================
# eco.tcl : timing repair and incremental route of the routed block
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg
source $::env(ROOT)/flow/clock_tree.tcl
source $::env(ROOT)/flow/repair.tcl

set build $::env(BUILD)
set step  $::env(ECO_STEP)
if {$step ni {extract repair shift report}} {
    puts "eco: unknown ECO_STEP $step"
    exit 1
}
set_thread_count $::env(THREADS)

# The shift step repairs the hold of the scan paths, which only the shift
# constraints time. Their port budgets count from the scan_clk arrival at the
# register clock pin nearest the mean arrival, which the constraints pick
# from the timing of the corners and wires loaded when they are read. The
# step therefore times as the sign-off hold check does: the FF corner alone,
# the extracted wires read before the constraints, and on-chip variation.
read_platform_lefs
if {$step eq "shift"} {
    read_platform_liberty FF
} else {
    read_platform_liberty {SS FF}
}
if {$step in {extract repair}} {
    read_db $build/9_route.odb
} else {
    read_db $build/9_eco.odb
}

set ::clock_tree_built 1
if {$step eq "shift"} {
    read_spef $build/reports/eco_after.spef
    read_sdc $::env(ROOT)/constraints/shift.sdc
    set_operating_conditions -analysis_type on_chip_variation
    foreach label [lsort [array names ::clock_arrival::chosen]] {
        puts "eco: port budgets of [lindex [split $label ,] 0] count from [lindex [split $label ,] 1]"
    }
} else {
    read_sdc $::env(ROOT)/constraints/func.sdc
}
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction and timing figures
# ----------------------------------------------------------------------------

# The extractor rewrites every routed wire in memory and drops all patch
# rectangles, so a session never routes or writes the database after it.
proc extract_and_report {tag} {
    global build platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/reports/eco_$tag.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build/reports/eco_$tag.spef
    }

    report_flow_timing eco_$tag $build/reports/eco_$tag.json
    report_check_types -max_slew -violators > $build/reports/eco_${tag}_slew.rpt
    report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_${tag}_electrical.rpt
    report_checks -path_delay max -scenes SS -group_path_count 5 > $build/reports/eco_${tag}_setup.rpt
    report_checks -path_delay min -scenes FF -group_path_count 5 > $build/reports/eco_${tag}_hold.rpt
    set stream [open $build/reports/eco_${tag}_slew.rpt]
    set slew_pins [regexp -all -line {VIOLATED} [read $stream]]
    close $stream
    puts "eco_$tag: $slew_pins pins over the slew limit"
}

if {$step eq "extract"} {
    extract_and_report before
    exit 0
}
if {$step eq "report"} {
    extract_and_report after
    exit 0
}

# ============================================================================
# Repair on the extracted parasitics
# ============================================================================

if {$step eq "repair"} {
    foreach corner {SS FF} {
        read_spef -corner $corner $build/reports/eco_before.spef
    }
}

# Each cell's master, place and orientation, and each wire's size, as read
proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc wire_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set state [$net getName] [list [$wire count] [$wire length]]
        }
    }
    return $state
}

set placed_before [placement_state $block]
set wires_before  [wire_state $block]

set_routing_layers -signal [join $fp(signal_layers) -] -clock [join $cts(trunk_layers) -]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental
# Sets up the legalizer that the repair commands call for new buffers
detailed_placement

if {$step eq "shift"} {
    set split_nets   {}
    set trimmed_nets {}
    set leaves_split 0
    set trimmed      0
    # The margin of 10 ps covers the rerouted wires and the drift of the
    # extraction between this session and the final database.
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    set shift_margin 10
    report_checks -path_delay min -group_path_count 5 > $build/reports/eco_shift_hold_before.rpt
    set under [find_timing_paths -path_delay min -group_path_count 100000 \
        -slack_max [expr {$shift_margin / $to_ps}]]
    puts [format "eco: worst shift hold slack at FF %.2f ps, %d endpoints under %d ps" \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $under] $shift_margin]
    repair_timing -hold -hold_margin $shift_margin
    puts [format "eco: worst shift hold slack at FF %.2f ps after repair, on estimates for new wires" \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
} else {
    # Clock leaves that routing made slow are split as after global route, now
    # on the extracted wires: a routed leaf that also drives SRAM read clocks
    # far from its buffer can pass the 60 ps limit at TT, which the estimates
    # after global route do not show. The limit here is 70 ps at SS, about
    # 54 ps at TT by the ratio of 1.29 between the corners measured on run
    # B1's leaves. repair_design leaves clock nets alone, so nothing else
    # repairs them.
    set eco(clock_sink_slew_ss) 70
    set leaf_pins [dict create]
    foreach net [$block getNets] {
        if {[string match {clknet_*} [$net getName]]} {
            dict set leaf_pins [$net getName] [llength [$net getITerms]]
        }
    }
    set leaves_split [split_slow_clock_leaves $block $repair(clock_leaf_buffer) \
        $eco(clock_sink_slew_ss) eco eco_clk_split]
    # A split leaf keeps its driver and loses half its sinks: its wires go with
    # the nets of the cells that were added or resized. The net above it gains
    # the new buffer's input, and is rerouted as a net of an added cell.
    set split_nets {}
    dict for {name count} $leaf_pins {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] < $count} {
            lappend split_nets $net
        }
    }
    if {[llength $split_nets] != $leaves_split} {
        puts "eco: $leaves_split leaves split but [llength $split_nets] leaf nets changed"
        exit 1
    }

    # ----------------------------------------------------------------------------
    # Controller padding
    # ----------------------------------------------------------------------------

    # The tree builder pads each clock controller's own flops with a chain of
    # delay buffers to the tree depth that it estimates, which lies 40 to 80 ps
    # above the routed tree (run R7 measured the clk_cal controller at 340.8 ps
    # against 303.1 ps for the latest other sink at SS). Buffers are taken out of
    # the chain, nearest the flops first, until the controller's flops are no
    # later than the latest other sink of their domain.
    proc latest_arrival {pins} {
        set latest -1e9
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival > $latest} {
                set latest $arrival
            }
        }
        return $latest
    }

    # Each root gate's enable latch launches data into the tree at the falling
    # edge, which OpenSTA would give as the sinks' latest arrival, so only the
    # clock's own arc through the gate is measured here.
    set root_gates [get_cells {u_dp_clock.u_root_gate u_cal_clock.u_root_gate}]
    set_disable_timing -from A2 -to Y $root_gates

    set trimmed_nets {}
    set trimmed 0
    foreach {clock controller} {clk_dp u_dp_clock clk_cal u_cal_clock} {
        set own {}
        set others {}
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            if {[string match "$controller.*" [get_full_name $pin]]} {
                lappend own $pin
            } else {
                lappend others $pin
            }
        }
        if {[llength $own] == 0 || [llength $others] == 0} {
            puts "eco: no controller flops or no other sinks in $clock"
            exit 1
        }
        set regs_net [$block findNet ${clock}_regs]
        if {$regs_net eq "NULL" || [driver_iterm $regs_net] eq "NULL"} {
            puts "eco: no driver of the controller's register tree ${clock}_regs"
            exit 1
        }
        set regs_buffer [[driver_iterm $regs_net] getInst]
        set limit [latest_arrival $others]
        while {[latest_arrival $own] > $limit} {
            set chain_net [[$regs_buffer findITerm A] getNet]
            set driver [driver_iterm $chain_net]
            if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
                break
            }
            set delay_buffer [$driver getInst]
            set upstream [[$delay_buffer findITerm A] getNet]
            foreach iterm [$chain_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $upstream
                }
            }
            odb::dbInst_destroy $delay_buffer
            odb::dbNet_destroy $chain_net
            lappend trimmed_nets $upstream
            incr trimmed
        }
        set to_ps [expr {[sta::unit_scale time] / 1e-12}]
        puts [format "eco: %s controller at %.1f ps, latest other sink %.1f ps" $clock \
            [expr {[latest_arrival $own] * $to_ps}] [expr {$limit * $to_ps}]]
    }
    unset_disable_timing -from A2 -to Y $root_gates
    puts "eco: $trimmed delay buffers taken out of the controller chains"

    # test_mode and scan_en are held by case analysis, which hides the slew on
    # their nets to the clock controllers' muxes from repair_design. The
    # constants are lifted for this repair only.
    unset_case_analysis [get_ports {test_mode scan_en}]
    set gates [release_sram_clock_gates $block eco]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin 5
    hold_sram_clock_gates $gates eco
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
        continue
    }
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set placed_after [placement_state $block]
set added   {}
set resized {}
set moved   {}
set touched [dict create]
dict for {name state} $placed_after {
    if {![dict exists $placed_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $placed_before $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $placed_before $name] ne $state} {
        lappend moved $name
    } else {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
foreach net $trimmed_nets {
    dict set touched [$net getName] $net
}
set removed 0
dict for {name state} $placed_before {
    if {![dict exists $placed_after $name]} {
        incr removed
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to reroute"

# With -allow_congestion the incremental global route keeps to the changed
# nets even where a grid cell overflows.
global_route -end_incremental -congestion_iterations 100 -allow_congestion -verbose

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

set violations 0
set stream [open $build/reports/eco.drc]
foreach line [split [read $stream] "\n"] {
    if {[string match {violation type:*} [string trim $line]]} {
        incr violations
    }
}
close $stream
if {$violations > 0} {
    puts "eco: $violations routing violations left"
    exit 1
}

# Every net of two or more pins must be routed. The router's later passes
# may also move wires of neighbouring nets, which are counted apart.
set unrouted   0
set rerouted   0
set neighbours 0
set wires_after [wire_state $block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![dict exists $wires_after $name]} {
        incr unrouted
    } elseif {![dict exists $wires_before $name] ||
              [dict get $wires_before $name] ne [dict get $wires_after $name]} {
        incr rerouted
        if {![dict exists $touched $name]} {
            incr neighbours
        }
    }
}
puts "eco: $rerouted nets rerouted ($neighbours of them neighbours), $unrouted unrouted"
if {$unrouted > 0} {
    exit 1
}

write_db $build/9_eco.odb

set changes [expr {$step eq "shift" ? "eco_shift_changes" : "eco_changes"}]
set stream [open $build/reports/$changes.json w]
puts $stream "\{"
puts $stream "  \"clock_leaves_split\": $leaves_split,"
puts $stream "  \"controller_delay_buffers_removed\": $trimmed,"
puts $stream "  \"cells_added\": [llength $added],"
puts $stream "  \"cells_resized\": [llength $resized],"
puts $stream "  \"cells_moved\": [llength $moved],"
puts $stream "  \"cells_removed\": $removed,"
puts $stream "  \"nets_rerouted\": $rerouted,"
puts $stream "  \"neighbour_nets_rerouted\": $neighbours,"
puts $stream "  \"route_violations\": $violations"
puts $stream "\}"
close $stream
