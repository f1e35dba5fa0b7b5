# ============================================================================
# groute.tcl : scan enable tree ahead of global route
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg
source $::env(ROOT)/flow/backend.cfg
source $::env(ROOT)/flow/clock_tree.tcl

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
set block [ord::get_db_block]

# ============================================================================
# Scan enable tree
# ============================================================================

# Capture mode bounds the fall of scan_en at one clk_dp period, and a
# repair for slew and capacitance alone buffers its 17,500 loads as a chain
# (about 50 buffers and 2.66 ns at SS on run R12's first global route). The
# sinks are therefore driven from a buffer at the pin through a trunk buffer
# at the core centre, one buffer per region of a coarse grid and one per
# region of a fine grid, which repair_design then sizes. The SRAM wrappers'
# inverted scan_en reaches every SRAM, so that inverter is cloned at each of
# its loads and the clones join the tree.

# Buffers under a net, their output nets and the other loads below them
proc buffered_loads {net} {
    set buffers {}
    set nets {}
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                set out [[$inst findITerm Y] getNet]
                lappend buffers $inst
                lappend nets $out
                lappend queue $out
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $nets $loads]
}

proc scan_enable_tree {block master_name fine coarse} {
    set master [[ord::get_db] findMaster $master_name]
    set port [$block findBTerm scan_en]
    set root [$port getNet]

    lassign [buffered_loads $root] buffers nets loads
    set removed [llength $buffers]
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }

    # Inverters of scan_en, one clone at each load
    set sinks  {}
    set clones 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![string match {INV*} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            lappend sinks $iterm
            continue
        }
        set out [[$inst findITerm Y] getNet]
        lassign [buffered_loads $out] buffers nets inverted
        incr removed [llength $buffers]
        foreach buffer $buffers {
            odb::dbInst_destroy $buffer
        }
        foreach net [concat [list $out] $nets] {
            odb::dbNet_destroy $net
        }
        # The inverter keeps its place and the load nearest to it
        lassign [pin_centre [$inst findITerm Y]] ix iy
        set ordered [lsort -integer -index 1 [lmap load $inverted {
            lassign [pin_centre $load] x y
            list $load [expr {abs($x - $ix) + abs($y - $iy)}]}]]
        set net [odb::dbNet_create $block scan_en_inv_net_[$inst getName]]
        [$inst findITerm Y] connect $net
        [lindex $ordered 0 0] connect $net
        lappend sinks [$inst findITerm A]
        foreach pair [lrange $ordered 1 end] {
            set load [lindex $pair 0]
            lassign [pin_centre $load] x y
            set clone [odb::dbInst_create $block [$inst getMaster] scan_en_inv_$clones]
            set net   [odb::dbNet_create $block scan_en_inv_net_$clones]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            [$clone findITerm Y] connect $net
            $load connect $net
            lappend sinks [$clone findITerm A]
            incr clones
        }
    }

    # Each sink goes to the fine region that holds it
    set core   [$block getCoreArea]
    set x0     [$core xMin]
    set y0     [$core yMin]
    set width  [$core dx]
    set height [$core dy]
    set regions [dict create]
    foreach iterm $sinks {
        lassign [pin_centre $iterm] x y
        set i [expr {max(0, min($fine - 1, ($x - $x0) * $fine / $width))}]
        set j [expr {max(0, min($fine - 1, ($y - $y0) * $fine / $height))}]
        dict lappend regions "$i $j" $iterm
    }

    # Leaf buffers at their sinks' centre, grouped by coarse region
    set groups [dict create]
    set count 0
    dict for {region members} $regions {
        set sx 0
        set sy 0
        foreach iterm $members {
            lassign [pin_centre $iterm] x y
            incr sx $x
            incr sy $y
        }
        set n    [llength $members]
        set leaf [odb::dbInst_create $block $master scan_en_leaf_$count]
        set net  [odb::dbNet_create $block scan_en_leaf_net_$count]
        $leaf setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm Y] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        lassign $region i j
        dict lappend groups "[expr {$i * $coarse / $fine}] [expr {$j * $coarse / $fine}]" $leaf
        incr count
    }

    # A buffer at the pin drives the trunk buffer at the core centre
    set pin      [$port getBBox]
    set entry    [odb::dbInst_create $block $master scan_en_port]
    set port_net [odb::dbNet_create $block scan_en_port_net]
    $entry setLocation [expr {min(max([$pin xMin], $x0), $x0 + $width - 1)}] \
        [expr {min(max([$pin yMin], $y0), $y0 + $height - 1)}]
    $entry setPlacementStatus PLACED
    [$entry findITerm A] connect $root
    [$entry findITerm Y] connect $port_net

    # One buffer per coarse region, all driven by the trunk buffer
    set trunk     [odb::dbInst_create $block $master scan_en_trunk]
    set trunk_net [odb::dbNet_create $block scan_en_trunk_net]
    $trunk setLocation [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $port_net
    [$trunk findITerm Y] connect $trunk_net
    set middle 0
    dict for {region leaves} $groups {
        set sx 0
        set sy 0
        foreach leaf $leaves {
            set box [$leaf getBBox]
            incr sx [$box xMin]
            incr sy [$box yMin]
        }
        set n   [llength $leaves]
        set mid [odb::dbInst_create $block $master scan_en_mid_$middle]
        set net [odb::dbNet_create $block scan_en_mid_net_$middle]
        $mid setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $mid setPlacementStatus PLACED
        [$mid findITerm A] connect $trunk_net
        [$mid findITerm Y] connect $net
        foreach leaf $leaves {
            [$leaf findITerm A] connect $net
        }
        incr middle
    }
    puts "groute: scan_en tree, $removed buffers taken out, $clones inverter clones,\
          [llength $sinks] sinks under $count leaf and $middle middle buffers"
}


# func.sdc holds scan_en by case analysis, so no repair so far has seen
# its 18,500 loads. The constant is lifted for the repair that sizes its
# tree, and set again.
scan_enable_tree $block BUFx12f_ASAP7_75t_R 20 5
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
