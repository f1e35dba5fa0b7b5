# ============================================================================
# place.tcl : placement, repair and the placed-design report
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg

set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_platform_lefs
read_platform_liberty {SS FF}
read_db $build/4_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_pitch [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set failures {}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc fail {message} {
    puts "place: $message"
    lappend ::failures $message
}

# ============================================================================
# Constraints
# ============================================================================

# OpenSTA only warns about an object that matches nothing, so the read is
# captured and those warnings are counted.
if {[catch {tee -variable sdc_log [list read_sdc $::env(ROOT)/constraints/func.sdc]} message]} {
    fail "func.sdc does not read: $message"
    set sdc_log ""
}
set unmatched [regexp -all -line {STA-\d+\].*(not found|no .* (found|match))} $sdc_log]
if {$unmatched > 0} {
    fail "$unmatched constraint object(s) in func.sdc match nothing"
}

source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $fp(signal_layers) -]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven \
    -density $fp(place_density) -pad_left 1 -pad_right 1

# ============================================================================
# Port buffers
# ============================================================================

# The ring client's output drivers sit far inside the south edge, and the
# block's Liberty view lumps such a port wire into the arc. A buffer by each
# pin keeps the port wire to a few um. It is inserted after global placement
# so that it stays at the pin, and it is kept from removal by repair.
set port_master [[ord::get_db] findMaster $fp(port_buffer)]
set core        [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set port [string map {\\ ""} [$bterm getName]]
    if {![regexp $fp(buffered_ports) $port]} {
        continue
    }
    set port_net [$bterm getNet]
    set iterms   [$port_net getITerms]
    if {[llength [lsearch -all -inline -not [lmap iterm $iterms {$iterm isOutputSignal}] 0]] != 1} {
        error "$port does not have exactly one driver"
    }

    # Inner loads stay with the driver, so the buffer drives the pin alone
    set index  [llength $port_buffers]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
    set inner  [odb::dbNet_create $block port_buffer_net_$index]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$port_master getWidth]) / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_pitch * $site_pitch}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED

    # global_connect passes over dont_touch cells, so the supplies go first
    foreach iterm [$buffer getITerms] {
        switch [$iterm getSigType] {
            POWER  { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    $buffer setDoNotTouch 1
    lappend port_buffers [list $buffer $bterm]
}
puts "place: [llength $port_buffers] port buffers inserted"

# ----------------------------------------------------------------------------
# clk_cal controller
# ----------------------------------------------------------------------------

# The placer leaves the controller where its test and reset ports pull it,
# away from the pin. It is moved under the clk_cal pin, at the head of the
# gap between columns 1 and 2, and legalized there with the rest.
set cal_pin  [[lindex [[$block findBTerm clk_cal] getBPins] 0] getBBox]
set cal_x    [expr {([$cal_pin xMin] + [$cal_pin xMax]) / 2}]
set cal_y    [expr {[$core yMax] - 4 * $row_height}]
set cal_cells {}
foreach inst [$block getInsts] {
    if {[regexp $fp(cal_controller) [string map {\\ ""} [$inst getName]]]} {
        set x [expr {$cal_x - [[$inst getMaster] getWidth] / 2}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_pitch * $site_pitch}]
        $inst setLocation $x $cal_y
        lappend cal_cells $inst
    }
}
if {$cal_cells eq {}} {
    error "no cell matches $fp(cal_controller)"
}
puts "place: [llength $cal_cells] clk_cal controller cells moved to the clk_cal pin"

# A tie cell beside every load, so that no constant net spans the core
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# ============================================================================
# Electrical repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# Setup is judged at SS and hold at FF, both corners being loaded
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $fp(hold_margin)

detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0

# Tie cells and repair buffers arrive without supply connections
global_connect

if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}

estimate_parasitics -placement

write_db $build/5_place.odb

# ============================================================================
# Timing figures
# ============================================================================

set time_unit [sta::unit_scale time]

proc worst_path {group scene delay} {
    set ends [find_timing_paths -path_group $group -scenes $scene \
        -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
        return null
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] / $::time_unit}]]
}

set setup_ss {}
set hold_ff  {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend setup_ss [format {"%s": %s} $name [worst_path $name SS max]]
    lappend hold_ff  [format {"%s": %s} $name [worst_path $name FF min]]
}
set tns_ss [format %.1f [sta::total_negative_slack -scene SS -max]]

tee -quiet -variable unconstrained_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {(\d+) unconstrained endpoints} $unconstrained_log -> unconstrained
if {$unconstrained > 0} {
    fail "$unconstrained unconstrained endpoint(s)"
}

# ============================================================================
# Macros
# ============================================================================

set row_pitch  $row_height
set halo       [expr {round($fp(macro_halo) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Macro rectangles, grown by their halos, against every standard cell
set cells_in_halo 0
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr cells_in_halo
        }
    }
}
if {$cells_in_halo > 0} {
    fail "$cells_in_halo standard cell(s) inside a macro halo"
}

set macro_rows {}
foreach macro $macros {
    set name  [$macro getName]
    set box   [$macro getBBox]
    set x     [$box xMin]
    set y     [$box yMin]
    set on_grid [expr {($x - [$core xMin]) % $site_pitch == 0 && ($y - [$core yMin]) % $row_pitch == 0}]
    set inside [expr {$x >= [$core xMin] && $y >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set overlaps 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
                [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            incr overlaps
        }
    }
    set halo_box [$macro getHalo]
    if {$halo_box eq "NULL"} {
        set halo_um {0, 0, 0, 0}
    } else {
        set halo_um [format {%.3f, %.3f, %.3f, %.3f} [um [$halo_box xMin]] [um [$halo_box yMin]] \
            [um [$halo_box xMax]] [um [$halo_box yMax]]]
    }
    if {!$on_grid} {
        fail "macro $name is off the placement grid"
    }
    if {!$inside} {
        fail "macro $name is outside the core"
    }
    if {$overlaps > 0} {
        fail "macro $name overlaps $overlaps other macro(s)"
    }
    lappend macro_rows [format {    {"name": "%s", "master": "%s", "x_um": %.3f, "y_um": %.3f, "width_um": %.3f, "height_um": %.3f, "orient": "%s", "halo_um": [%s], "on_grid": %s, "inside_core": %s, "overlaps": %d}} \
        $name [[$macro getMaster] getName] [um $x] [um $y] [um [$box getDX]] [um [$box getDY]] \
        [$macro getOrient] $halo_um [expr {$on_grid ? "true" : "false"}] \
        [expr {$inside ? "true" : "false"}] $overlaps]
}

# ============================================================================
# Bands
# ============================================================================

# The bands follow from the SRAMs: the north band starts at the halo under
# the pair SRAMs and the middle band at the halo under the tap SRAMs.
set north_floor [$core yMax]
set middle_floor [$core yMax]
foreach macro $macros {
    set floor [expr {[[$macro getBBox] yMin] - $halo}]
    if {[[$macro getMaster] getName] eq $fp(pair_master)} {
        set north_floor [expr {min($north_floor, $floor)}]
    } else {
        set middle_floor [expr {min($middle_floor, $floor)}]
    }
}
set bands [list \
    [list south  [$core yMin] $middle_floor] \
    [list middle $middle_floor $north_floor] \
    [list north  $north_floor [$core yMax]]]

proc overlap {a1 a2 b1 b2} {
    return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

set band_rows {}
foreach band $bands {
    lassign $band name y1 y2
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [expr {$free + double([overlap [$box yMin] [$box yMax] $y1 $y2]) * [$box dx]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre >= $y1 && $centre < $y2} {
            set used [expr {$used + double([$box getDX]) * [$box getDY]}]
        }
    }
    set density [expr {$free > 0 ? $used / $free : 0.0}]
    if {$density > $fp(band_density_max)} {
        fail [format "%s band density %.1f%% is above %.0f%%" $name [expr {100 * $density}] \
            [expr {100 * $fp(band_density_max)}]]
    }
    puts [format "place: %-6s band %7.2f to %7.2f um, %8.1f of %8.1f um2, density %.1f%%" \
        $name [um $y1] [um $y2] [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
        [expr {100 * $density}]]
    lappend band_rows [format {    "%s": {"y_um": [%.3f, %.3f], "cell_area_um2": %.1f, "free_area_um2": %.1f, "density": %.4f}} \
        $name [um $y1] [um $y2] [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $density]
}

# ============================================================================
# Taps
# ============================================================================

# A cell needs a tap within reach on both of its wells. The upper well is
# shared with the row above and the lower well with the row below.
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
dict for {y list} $taps {
    dict set taps $y [lsort -integer $list]
}

proc nearest_tap {y x} {
    if {![dict exists $::taps $y]} {
        return 1e12
    }
    set list [dict get $::taps $y]
    set low 0
    set high [expr {[llength $list] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $list $middle] < $x} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set best [expr {abs([lindex $list $low] - $x)}]
    if {$low > 0} {
        set best [expr {min($best, abs([lindex $list [expr {$low - 1}]] - $x))}]
    }
    return $best
}

set tap_reach 0
set beyond_reach 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set own   [nearest_tap $y $x]
    set above [nearest_tap [expr {$y + $row_pitch}] $x]
    set below [nearest_tap [expr {$y - $row_pitch}] $x]
    set reach [expr {max(min($own, $above), min($own, $below))}]
    set tap_reach [expr {max($tap_reach, $reach)}]
    if {$reach > $fp(tap_reach) * $dbu} {
        incr beyond_reach
    }
}
if {$beyond_reach > 0} {
    fail "$beyond_reach cell(s) lie beyond $fp(tap_reach) um of a tap"
}

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    fail "$floating supply pin(s) on no net"
}

set supplies {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/place_$net.rpt} message]} {
        fail "$net fails the grid check: $message"
        lappend supplies [format {"%s": false} $net]
    } else {
        lappend supplies [format {"%s": true} $net]
    }
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
set pin_rows {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } else {
            set side inside
        }
        lappend pin_rows [format {    {"name": "%s", "side": "%s", "layer": "%s", "x_um": %.3f, "y_um": %.3f}} \
            [string map {\\ ""} [$bterm getName]] $side [$layer getName] \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}

# ============================================================================
# Port buffers and clk_cal controller
# ============================================================================

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire reach from each buffered pin to its buffer
set port_reach 0
foreach entry $port_buffers {
    lassign $entry buffer bterm
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] px py
    lassign [centre [$buffer getBBox]] bx by
    set port_reach [expr {max($port_reach, abs($bx - $px) + abs($by - $py))}]
    if {![$buffer isDoNotTouch] || [[$buffer findITerm Y] getNet] ne [$bterm getNet]} {
        fail "port buffer [$buffer getName] lost its pin or its dont_touch"
    }
}

lassign [centre $cal_pin] cal_pin_x cal_pin_y
set cal_sum_x 0.0
set cal_sum_y 0.0
set cal_reach 0
foreach inst $cal_cells {
    lassign [centre [$inst getBBox]] x y
    set cal_sum_x [expr {$cal_sum_x + $x}]
    set cal_sum_y [expr {$cal_sum_y + $y}]
    set cal_reach [expr {max($cal_reach, abs($x - $cal_pin_x) + abs($y - $cal_pin_y))}]
}
set cal_x [expr {$cal_sum_x / [llength $cal_cells]}]
set cal_y [expr {$cal_sum_y / [llength $cal_cells]}]
puts [format "place: clk_cal controller centred at %.2f, %.2f um, farthest cell %.2f um from the pin" \
    [um $cal_x] [um $cal_y] [um $cal_reach]]

# ============================================================================
# Global route estimate
# ============================================================================

# The clock roots and scan_en are left out, because the tree builder and
# the scan stitching rebuild them, and routing them here takes most of an hour.
tee -variable route_log {global_route -allow_congestion -congestion_iterations 30 \
    -skip_large_fanout_nets 1000 -verbose}
set overflow -1
set wire_length 0
foreach line [split $route_log "\n"] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
    regexp {GRT-0018\] Total wirelength: (\d+)} $line -> wire_length
}
if {$overflow < 0} {
    fail "global route gave no overflow figure"
}

# ============================================================================
# Report
# ============================================================================

set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set stream [open $build/reports/place.json w]
puts $stream "\{"
puts $stream [format {  "die_um": [%.3f, %.3f],} [um [$die dx]] [um [$die dy]]]
puts $stream [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} [um [$core xMin]] [um [$core yMin]] \
    [um [$core xMax]] [um [$core yMax]]]
puts $stream [format {  "cells": %d,} $cell_count]
puts $stream [format {  "cell_area_um2": %.1f,} $cell_area]
puts $stream [format {  "utilization": %.4f,} [expr {($cell_area + $macro_area) / $core_area}]]
puts $stream "  \"bands\": \{\n[join $band_rows ",\n"]\n  \},"
puts $stream "  \"macros\": \[\n[join $macro_rows ",\n"]\n  \],"
puts $stream [format {  "cells_in_halo": %d,} $cells_in_halo]
puts $stream [format {  "tap_reach_um": %.2f,} [um $tap_reach]]
puts $stream [format {  "port_buffers": %d,} [llength $port_buffers]]
puts $stream [format {  "port_buffer_reach_um": %.2f,} [um $port_reach]]
puts $stream [format {  "cal_controller": {"cells": %d, "x_um": %.3f, "y_um": %.3f, "pin_um": [%.3f, %.3f], "reach_um": %.2f},} \
    [llength $cal_cells] [um $cal_x] [um $cal_y] [um $cal_pin_x] [um $cal_pin_y] [um $cal_reach]]
puts $stream [format {  "cells_beyond_tap_reach": %d,} $beyond_reach]
puts $stream "  \"pins\": \[\n[join $pin_rows ",\n"]\n  \],"
puts $stream [format {  "signal_layers": ["%s", "%s"],} {*}$fp(signal_layers)]
puts $stream "  \"supplies\": \{[join $supplies {, }]\},"
puts $stream [format {  "floating_supply_pins": %d,} $floating]
puts $stream "  \"setup_ss_ps\": \{[join $setup_ss {, }]\},"
puts $stream [format {  "tns_ss_ps": %s,} $tns_ss]
puts $stream "  \"hold_ff_ps\": \{[join $hold_ff {, }]\},"
puts $stream [format {  "unconstrained_endpoints": %d,} $unconstrained]
puts $stream [format {  "unmatched_constraints": %d,} $unmatched]
puts $stream [format {  "overflow": %d,} $overflow]
puts $stream [format {  "wire_length_um": %d,} $wire_length]
set quoted {}
foreach failure $failures {
    lappend quoted "\"[string map {\" '} $failure]\""
}
puts $stream "  \"failures\": \[[join $quoted {, }]\]"
puts $stream "\}"
close $stream

foreach line [list "setup SS: [join $setup_ss {, }]" "TNS SS: $tns_ss" "hold FF: [join $hold_ff {, }]" \
        "overflow: $overflow"] {
    puts "place: $line"
}

if {[llength $failures] > 0} {
    puts "place: [llength $failures] check(s) failed"
    exit 1
}
