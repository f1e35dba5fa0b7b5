# ============================================================================
# clock_tree.tcl : tree walks and timing summary of the back end
# ============================================================================

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------

# SRAM clock gates stand in the tree in place of leaf buffers
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {BUF*} $master] || [string match {ICG*} $master]}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A trunk net drives only tree buffers, a leaf net at least one sink
proc is_trunk {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {![is_tree_cell [$iterm getInst]]} {
            return 0
        }
    }
    return [expr {$loads > 0}]
}

proc tree_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Nets that drive at least one leaf buffer
proc tree_upper_nets {root} {
    set leaves [tree_leaf_nets $root]
    set upper [dict create]
    foreach leaf $leaves {
        set driver [driver_iterm $leaf]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        set net [tree_input_net [$driver getInst]]
        if {$net ne "NULL"} {
            dict set upper [$net getName] $net
        }
    }
    return [dict values $upper]
}

# The clock input of a tree cell: a gate's enable is no part of the tree
proc tree_input_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[string match {ICG*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        return $net
    }
    return NULL
}

# Nets one level above the given ones: the clock inputs of their drivers
proc tree_parent_nets {nets} {
    set parents [dict create]
    foreach net $nets {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        set parent [tree_input_net [$driver getInst]]
        if {$parent ne "NULL"} {
            dict set parents [$parent getName] $parent
        }
    }
    return [dict values $parents]
}

# Registers that the tree builder hung on a net above the leaf buffers are
# clocked one buffer ahead of the rest of their domain. Each joins the leaf
# net with the nearest pin instead.
proc lower_upper_registers {root stage} {
    set upper [tree_upper_nets $root]
    set leaves {}
    foreach net [tree_leaf_nets $root] {
        if {[lsearch -exact $upper $net] < 0} {
            lappend leaves $net
        }
    }
    set moved 0
    foreach net $upper {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
                continue
            }
            lassign [pin_centre $iterm] x y
            set best NULL
            set best_distance 1e18
            foreach leaf $leaves {
                foreach load [$leaf getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    lassign [pin_centre $load] px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
            if {$best eq "NULL"} {
                puts "$stage: no leaf net below [$root getName] for [[$iterm getInst] getName]"
                exit 1
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "%s: register %s moved from %s to %s" $stage \
                [[$iterm getInst] getName] [$net getName] [$best getName]]
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc worst_slack {group scene delay} {
    set ends [find_timing_paths -path_group $group -scenes $scene \
        -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
        return null
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] / [sta::unit_scale time]}]]
}

# Setup at SS and hold at FF for each clock, written as JSON and printed
proc report_flow_timing {stage path} {
    set setup {}
    set hold {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lappend setup [format {"%s": %s} $name [worst_slack $name SS max]]
        lappend hold  [format {"%s": %s} $name [worst_slack $name FF min]]
    }
    set tns [format %.1f [sta::total_negative_slack -scene SS -max]]
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set stream [open $path w]
    puts $stream "\{"
    puts $stream "  \"setup_ss_ps\": \{[join $setup {, }]\},"
    puts $stream "  \"tns_ss_ps\": $tns,"
    puts $stream "  \"hold_ff_ps\": \{[join $hold {, }]\},"
    puts $stream "  \"cells\": $cells,"
    puts $stream "  \"slvt_cells\": $slvt"
    puts $stream "\}"
    close $stream
    puts "$stage: setup SS [join $setup {, }]"
    puts "$stage: TNS SS $tns"
    puts "$stage: hold FF [join $hold {, }]"
    puts "$stage: $cells cells, $slvt SLVT"
}
