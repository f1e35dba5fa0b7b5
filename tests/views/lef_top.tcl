# ============================================================================
# lef_top.tcl : four placed instances of the abstract in a test top
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set db     [ord::get_db]
set master [$db findMaster bloemhof_imc]
if {$master eq "NULL"} {
    puts "fail no macro bloemhof_imc in $::env(BLOCK_LEF)"
    puts "end"
    exit
}

# Expected edge of every port, from the interface document
set expected [dict create]
set stream [open $::env(EDGES)]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set expected {*}$line
    }
}
close $stream

set channel [expr {int($::env(CHANNEL_UM) * [$db getDbuPerMicron])}]
set escape  [expr {int($::env(ESCAPE_UM) * [$db getDbuPerMicron])}]
set orients $::env(ORIENTS)
set width   [$master getWidth]
set height  [$master getHeight]

# ============================================================================
# Test top
# ============================================================================

# The instances stand in one column with a channel on every side of each
set chip [odb::dbChip_create $db [$db getTech]]
set top  [odb::dbBlock_create $chip views_top]
set die_x [expr {$width + 2 * $channel}]
set die_y [expr {[llength $orients] * ($height + $channel) + $channel}]
$top setDieArea [odb::new_Rect 0 0 $die_x $die_y]

set instances {}
set index 0
foreach orient $orients {
    set inst [odb::dbInst_create $top $master u_block_$index]
    $inst setOrient $orient
    $inst setLocation $channel [expr {$channel + $index * ($height + $channel)}]
    $inst setPlacementStatus FIRM
    lappend instances $inst
    incr index
}

# ============================================================================
# Geometry helpers
# ============================================================================

# Master shape to top coordinates, for the four orientations that keep the
# pin edges horizontal or vertical as drawn
proc place_rect {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    switch [$inst getOrient] {
        R0   { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
        MX   { return [list [expr {$lx + $x0}] [expr {$ly + $::height - $y1}] [expr {$lx + $x1}] [expr {$ly + $::height - $y0}]] }
        MY   { return [list [expr {$lx + $::width - $x1}] [expr {$ly + $y0}] [expr {$lx + $::width - $x0}] [expr {$ly + $y1}]] }
        R180 { return [list [expr {$lx + $::width - $x1}] [expr {$ly + $::height - $y1}] [expr {$lx + $::width - $x0}] [expr {$ly + $::height - $y0}]] }
        default { error "orientation [$inst getOrient] is not handled" }
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {rect amount} {
    lassign $rect x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc inst_rect {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Edge of the instance that a pin touches, or none
proc touched_edge {rect outline} {
    lassign $rect x0 y0 x1 y1
    lassign $outline ox0 oy0 ox1 oy1
    if {$x0 == $ox0} { return west }
    if {$x1 == $ox1} { return east }
    if {$y0 == $oy0} { return south }
    if {$y1 == $oy1} { return north }
    return none
}

# Area just outside an edge, where a top route reaches the pin
proc escape_rect {rect edge} {
    lassign $rect x0 y0 x1 y1
    switch $edge {
        west  { return [list [expr {$x0 - $::escape}] $y0 $x0 $y1] }
        east  { return [list $x1 $y0 [expr {$x1 + $::escape}] $y1] }
        south { return [list $x0 [expr {$y0 - $::escape}] $x1 $y0] }
        north { return [list $x0 $y1 $x1 [expr {$y1 + $::escape}]] }
    }
}

# Edge of the master as drawn, seen through the instance's orientation
proc oriented_edge {edge orient} {
    set swap_x [expr {$orient in {MY R180}}]
    set swap_y [expr {$orient in {MX R180}}]
    if {$swap_x && $edge eq "west"}  { return east }
    if {$swap_x && $edge eq "east"}  { return west }
    if {$swap_y && $edge eq "south"} { return north }
    if {$swap_y && $edge eq "north"} { return south }
    return $edge
}

set failures 0
proc fail {text} {
    incr ::failures
    puts "fail $text"
}

# ============================================================================
# Master: pins, supplies and obstructions
# ============================================================================

set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstruction_layers} {
        fail "obstruction on $layer, outside M1 to M7"
    }
    lappend obstructions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $obstruction_layers {
    if {![llength [lsearch -all -index 0 $obstructions $layer]]} {
        fail "no obstruction on $layer"
    }
}

set seen [dict create]
foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        fail "no supply pin $supply"
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M8"} {
                fail "supply pin $supply has a shape on $layer"
            }
        }
    }
    if {!$shapes} {
        fail "supply pin $supply has no shape"
    }
    dict set seen $supply $shapes
}

set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    if {![dict exists $expected $base]} {
        fail "pin $name is not a port of the interface document"
        continue
    }
    dict incr seen $base
    incr signal_pins
}
dict for {base edge} $expected {
    if {![dict exists $seen $base]} {
        fail "port $base of the interface document has no pin"
    }
}

# ============================================================================
# Instances
# ============================================================================

foreach inst $instances {
    set outline [inst_rect $inst]
    foreach other $instances {
        if {$other ne $inst && [overlap $outline [inst_rect $other]]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
    set die [$top getDieArea]
    lassign $outline x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        fail "[$inst getName] leaves the test top"
    }

    set placed_obs {}
    foreach shape $obstructions {
        lappend placed_obs [list [lindex $shape 0] [place_rect $inst {*}[lrange $shape 1 end]]]
    }

    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set base [regsub {\[\d+\]$} $name {}]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set layer [$box getTechLayer]
                set rect [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set edge [touched_edge $rect $outline]
                set where "[$inst getName] ([$inst getOrient]) pin $name"
                if {$edge eq "none"} {
                    fail "$where is not on the edge"
                    continue
                }
                if {[dict exists $expected $base] && \
                        $edge ne [oriented_edge [dict get $expected $base] [$inst getOrient]]} {
                    fail "$where is on the $edge edge, the interface document places it [dict get $expected $base]"
                }
                set kept [grow $rect [$layer getSpacing]]
                foreach shape $placed_obs {
                    if {[lindex $shape 0] eq [$layer getName] && [overlap $kept [lindex $shape 1]]} {
                        fail "$where is within spacing of an obstruction on [$layer getName]"
                        break
                    }
                }
                set outside [escape_rect $rect $edge]
                foreach other $instances {
                    if {$other ne $inst && [overlap $outside [inst_rect $other]]} {
                        fail "$where can't be reached, [$other getName] lies in front of it"
                    }
                }
                lassign $outside ex0 ey0 ex1 ey1
                if {$ex0 < [$die xMin] || $ey0 < [$die yMin] || $ex1 > [$die xMax] || $ey1 > [$die yMax]} {
                    fail "$where can't be reached, the test top ends in front of it"
                }
            }
        }
        if {!$shapes} {
            fail "[$inst getName] pin $name has no shape"
        }
    }
}

puts [format "placed %d instances (%s), %d signal pins each, %d obstruction rectangles, VDD %d and VSS %d straps" \
    [llength $instances] [join $orients ,] $signal_pins [llength $obstructions] \
    [expr {[dict exists $seen VDD] ? [dict get $seen VDD] : 0}] \
    [expr {[dict exists $seen VSS] ? [dict get $seen VSS] : 0}]]
puts "failures $failures"
puts "end"
