# ============================================================================
# scan_swap.tcl : scan flops in place of functional flops
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg

set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_platform_lefs
read_db $build/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Swap
# ============================================================================

# SI waits on one tie net until the chains are stitched. Placement splits
# the net per neighbourhood.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster [lindex $tie_low 0]]
set tie_inst    [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net     [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net

set swapped 0
set kept    0
set async   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASR* $master]} {
        incr async
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $fp(scan_keep) {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        continue
    }

    # SDFH has D, CLK and QN like DFFHQN plus SE and SI, so the old pins
    # carry over by name. No odb call swaps masters with different pins.
    $inst rename ${name}__dff
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
        set old [$inst findITerm $pin]
        set net [$old getNet]
        $old disconnect
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect

# ============================================================================
# Scan plan by clock domain
# ============================================================================

read_platform_liberty SS
read_sdc $::env(ROOT)/constraints/func.sdc

# all_registers -clock ignores case analysis, so each clock pin is asked
# for the clocks that actually reach it in this mode.
set domain_of [dict create]
set counts [dict create]
set mixed 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
        continue
    }
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {[llength $names] > 1} {
        incr mixed
    }
    if {[llength $names] == 1} {
        dict incr counts [lindex $names 0]
        dict set domain_of [get_full_name $cell] [lindex $names 0]
    }
}
set clocks {}
dict for {name count} $counts {
    lappend clocks [list $name $count]
}

set unclocked [expr {$swapped - [dict size $domain_of] - $mixed}]

# Each further chain goes to the domain whose chains are longest, so the
# split follows the flop counts and no chain spans two domains.
set chains $fp(scan_chains)
set plan {}
foreach entry $clocks {
    lappend plan [list {*}$entry 1]
}
for {set given [llength $plan]} {$given < $chains} {incr given} {
    set longest 0
    set longest_length 0.0
    set index 0
    foreach entry $plan {
        lassign $entry name count split
        set length [expr {double($count) / $split}]
        if {$length > $longest_length} {
            set longest $index
            set longest_length $length
        }
        incr index
    }
    lset plan $longest 2 [expr {[lindex $plan $longest 2] + 1}]
}

# ============================================================================
# Report and database
# ============================================================================

set stream [open $build/reports/scan.json w]
puts $stream "\{"
puts $stream "  \"swapped\": $swapped,"
puts $stream "  \"kept_by_pattern\": $kept,"
puts $stream "  \"asynchronous_flops\": $async,"
puts $stream "  \"unclocked\": $unclocked,"
puts $stream "  \"mixed\": $mixed,"
puts $stream "  \"chains\": $chains,"
puts $stream "  \"domains\": \{"
set rows {}
foreach entry [lsort -index 0 $plan] {
    lassign $entry name count split
    set length [expr {int(ceil(double($count) / $split))}]
    lappend rows [format {    "%s": {"flops": %d, "chains": %d, "longest": %d}} $name $count $split $length]
    puts [format "scan: %-9s %6d flops in %2d chains of at most %d" $name $count $split $length]
}
puts $stream [join $rows ",\n"]
puts $stream "  \}"
puts $stream "\}"
close $stream

puts "scan: $swapped flops swapped, $kept kept by name, $async with asynchronous reset left"
puts "scan: $unclocked unclocked, $mixed in two domains"

write_db $build/4_scan.odb
