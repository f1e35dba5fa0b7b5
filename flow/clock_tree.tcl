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
        foreach iterm [[$driver getInst] getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isSpecial]} {
                dict set upper [$net getName] $net
            }
        }
    }
    return [dict values $upper]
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
