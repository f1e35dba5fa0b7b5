# ============================================================================
# repair.tcl : port buffers, clock leaf splits and timing repair
# ============================================================================
#
# Settings and procedures of the repair after global route
# (groute_route.tcl). Each procedure stops the run with an error where its
# result cannot be checked, and works on the timing of whatever parasitics
# the session has loaded.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The clock-pin slew limit is 60 ps at TT; SS edges are about 1.29 times the
# TT ones on the routed leaf nets of run B1 (121.3 against 94.1 ps on the
# same pin), so leaves are split above 62 ps at SS, about 48 ps at TT.
set repair(clock_sink_slew_ss) 62
set repair(clock_leaf_buffer)  BUFx12f_ASAP7_75t_SL
set repair(port_buffer)        BUFx2_ASAP7_75t_R

# Margins from the shift between run R1's global routes and its extracted
# sign-off parasitics (flow/shift.tcl and flow/shift.py). Slew grew by up
# to 1.36 times at SS, so pins are repaired to 70% of their limit. Outside
# the ring access responses, which the RTL now registers in stages, setup
# lost up to 42.8 ps. Hold lost up to 10.7 ps but at one scan input (19.5
# ps), which the post-route ECO takes.
set repair(slew_margin)        30
set repair(cap_margin)         20
set repair(setup_margin)       45
set repair(hold_margin)        12

# ----------------------------------------------------------------------------
# SRAM clock gates during repair
# ----------------------------------------------------------------------------

# The SRAM clock gates are dont_touch from the tree stage on (cts.tcl).
# Where repair_design would buffer ahead of some loads of a gate's enable
# net, it stops with RSZ-3006 on the gate's dont_touch ENA pin instead of
# passing over it (run R9: the enable net of u_pair_p3_a, which also feeds
# that macro's ce_in). The gates are released for the repair only. Their
# cells are dont_use, so no gate can be resized, and each gate-to-macro net
# keeps its own dont_touch, so no buffer lands between gate and macro.
# release_sram_clock_gates returns the gates with their masters, and
# hold_sram_clock_gates sets dont_touch again and stops the run where a
# gate was changed.
proc release_sram_clock_gates {block stage} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [list $inst [[$inst getMaster] getName] [[[$inst findITerm GCLK] getNet] getName]]
            $inst setDoNotTouch 0
        }
    }
    puts "$stage: [llength $gates] SRAM clock gates released for the repair"
    return $gates
}

proc hold_sram_clock_gates {gates stage} {
    foreach entry $gates {
        lassign $entry inst master net
        $inst setDoNotTouch 1
        set now_net [[$inst findITerm GCLK] getNet]
        if {[[$inst getMaster] getName] ne $master || $now_net eq "NULL" || [$now_net getName] ne $net} {
            puts "$stage: SRAM clock gate [$inst getName] was changed by the repair"
            exit 1
        }
    }
    puts "$stage: [llength $gates] SRAM clock gates held again, unchanged"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Inputs that switch and meet logic with no buffer between get one at their
# pin. Clock ports feed the tree's root buffers or the clock controllers'
# muxes, and test_mode is held by case analysis in every mode.
proc buffer_bare_inputs {block buffer stage} {
    set skip {clk_dp clk_cal clk_ring scan_clk test_mode}
    set count 0
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $skip $name] >= 0} {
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
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            puts "$stage: port net [$net getName] not found by the timer"
            exit 1
        }
        insert_buffer -buffer_cell $buffer -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_buf_$count -net_name port_net_$count
        # The port must now reach the new buffer alone (the buffer takes the
        # loads' net, and the port gets the new one)
        set iterms [[$bterm getNet] getITerms]
        set first [expr {[llength $iterms] ? [[lindex $iterms 0] getInst] : "NULL"}]
        if {[llength $iterms] != 1 ||
                [[$first getMaster] getName] ne $buffer ||
                ![string match "*port_buf_$count*" [$first getName]]} {
            puts "$stage: port $name meets [llength $iterms] pins after buffering"
            exit 1
        }
        puts "$stage: $name buffered by [$first getName]"
        incr count
    }
    puts "$stage: $count input ports buffered"
    return $count
}

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

proc worst_sink_slew_ps {net_name} {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# A leaf net whose slowest sink edge exceeds limit_ps at the slow corner is
# split in two along the longer side of its sinks' box. The half away from
# the driver gets a new buffer, driven by the same net, at its centroid, so
# both halves stay at the same depth of the tree; both drivers become the
# given master. The tree builder names its nets clknet_*; a leaf net has a
# sink that is not a tree buffer. New cells and nets are named after
# prefix, which differs per stage. Returns the number of nets split.
proc split_slow_clock_leaves {block master_name limit_ps stage {prefix clk_split}} {
    set leaves {}
    foreach net [$block getNets] {
        if {[string match {clknet_*} [$net getName]] && ![is_trunk $net]} {
            lappend leaves $net
        }
    }
    # SRAM clock gates are dont_touch and stay on their net. A trunk net
    # that carries a gate besides its buffers is no leaf.
    set free_sinks {}
    foreach leaf $leaves {
        set sinks {}
        set buffers 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} {
                continue
            }
            lappend sinks $iterm
            if {[is_tree_cell [$iterm getInst]]} {
                incr buffers
            }
        }
        if {[llength $sinks] > $buffers} {
            dict set free_sinks $leaf $sinks
        }
    }
    set leaves [dict keys $free_sinks]
    if {[llength $leaves] == 0} {
        puts "$stage: no clock leaf net found"
        exit 1
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts "$stage: no master $master_name"
        exit 1
    }
    set count 0
    foreach leaf $leaves {
        set driver [driver_iterm $leaf]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        set sinks [dict get $free_sinks $leaf]
        set worst [worst_sink_slew_ps [$leaf getName]]
        if {$worst <= $limit_ps || [llength $sinks] < 2} {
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
        set upstream [[$old_inst findITerm A] getNet]
        if {$upstream eq "NULL"} {
            puts "$stage: cannot split [$leaf getName]"
            exit 1
        }
        set new_inst [odb::dbInst_create $block $master ${prefix}_$count]
        set new_net [odb::dbNet_create $block ${prefix}_net_$count]
        $new_net setSigType CLOCK
        $new_inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $new_inst setPlacementStatus PLACED
        [$new_inst findITerm A] connect $upstream
        [$new_inst findITerm Y] connect $new_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $new_net
        }
        if {[[$old_inst getMaster] getName] ne $master_name} {
            $old_inst swapMaster $master
        }
        puts [format "%s: split %s (%d sinks, worst %.1f ps): %d sinks to %s" \
            $stage [$leaf getName] [llength $sinks] $worst $n [$new_inst getName]]
        incr count
    }
    puts "$stage: $count of [llength $leaves] clock leaf nets split"
    return $count
}
