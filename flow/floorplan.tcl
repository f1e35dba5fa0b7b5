# ============================================================================
# floorplan.tcl : die, bands, SRAMs, pins and taps
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg

set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_platform_lefs
read_verilog $build/1_synth.v
link_design bloemhof_imc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Round to a multiple of step, down, nearest or up
proc snap {value step {mode nearest}} {
    set count [expr {$value / $step}]
    switch $mode {
        down    { set count [expr {floor($count + 1e-6)}] }
        up      { set count [expr {ceil($count - 1e-6)}] }
        default { set count [expr {round($count)}] }
    }
    return [expr {round($count * $step * 1000.0) / 1000.0}]
}

# ============================================================================
# Die and core from the synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set pairs {}
set taps  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[$master getName] eq $fp(pair_master) && [regexp $fp(pair_pattern) $name -> phase side]} {
        lappend pairs [list $phase $side $inst]
    } elseif {[$master getName] eq $fp(taps_master) && [regexp $fp(taps_pattern) $name -> phase side]} {
        lappend taps [list $phase $side $inst]
    } else {
        error "macro $name ([$master getName]) is not part of the floorplan"
    }
}
if {[llength $pairs] != 8 || [llength $taps] != 8} {
    error "found [llength $pairs] pair and [llength $taps] tap SRAMs, expected 8 of each"
}

# The outline was fixed at RTL freeze from that netlist's cell area, at the
# planned utilization and aspect ratio. Later RTL changes keep it, so that
# the die stays within the specification's area goal.
set margin $fp(core_margin)
lassign $fp(core_frozen) core_width core_height
set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      $site

# ============================================================================
# Routing tracks
# ============================================================================

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

# M2 carries seven tracks in each 0.27 um row, unevenly spaced around the rail
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}

make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ============================================================================
# Bands
# ============================================================================

set halo  $fp(macro_halo)
set step  $fp(macro_step)
set pair_master [[lindex $pairs 0 2] getMaster]
set taps_master [[lindex $taps 0 2] getMaster]
set pair_width  [um [$pair_master getWidth]]
set pair_height [um [$pair_master getHeight]]
set taps_width  [um [$taps_master getWidth]]
set taps_height [um [$taps_master getHeight]]

# The pair SRAMs stand as high as the grid allows, so less than a row is
# left above them and no unreachable row is cut off there.
set pair_y      [snap [expr {$core_uy - $pair_height}] $step down]
set north_floor [expr {$pair_y - $halo}]
set south_top   [snap [expr {$core_ly + $fp(south_share) * ($north_floor - $core_ly)}] $step]
set taps_y      [snap [expr {$south_top + $halo}] $step up]
set south_top   [expr {$taps_y - $halo}]

if {$taps_y + $taps_height + 2.0 * $halo > $north_floor} {
    error "middle band [expr {$north_floor - $south_top}] um cannot hold the tap SRAMs"
}

# ============================================================================
# SRAM columns
# ============================================================================

# Phase p owns column p from the west. The outer SRAMs are flush with the
# core, and what is left after the pin channels separates the columns.
# Each gap must keep column_rows_min of rows outside the halos, since the
# gap between columns 1 and 2 takes clk_cal and its controller, so the pin
# channels give way first. One site is added to the least gap, because
# each SRAM snaps to the nearest site.
set spare   [expr {$core_width - 8.0 * $pair_width}]
set gap_min [expr {$fp(column_rows_min) + 2.0 * $halo + $fp(site_width)}]
set channel [expr {min($fp(pair_channel), ($spare - 3.0 * $gap_min) / 4.0)}]
set channel [snap $channel $fp(site_width) down]
if {$channel - 2.0 * $halo < $fp(narrow_channel)} {
    error "pin channel [format %.2f $channel] um leaves less than $fp(narrow_channel) um of rows"
}
if {$channel < $fp(pair_channel)} {
    puts "floorplan: pair channel narrowed to [format %.3f $channel] um"
}
set gap [expr {($spare - 4.0 * $channel) / 3.0}]
set column_pitch [expr {2.0 * $pair_width + $channel + $gap}]

proc orient_of {side west_side} {
    if {$side eq $west_side} {
        return $::fp(west_orient)
    }
    return $::fp(east_orient)
}

set column_centre {}
for {set phase 0} {$phase < 4} {incr phase} {
    set west_x [expr {$core_lx + $phase * $column_pitch}]
    lappend column_centre [expr {$west_x + $pair_width + $channel / 2.0}]
}

foreach entry $pairs {
    lassign $entry phase side inst
    set west_x [expr {$core_lx + $phase * $column_pitch}]
    if {$side eq $fp(pair_west)} {
        set x $west_x
    } else {
        set x [expr {$west_x + $pair_width + $channel}]
    }
    set x [snap $x $fp(site_width)]
    if {$phase == 3 && $side ne $fp(pair_west)} {
        set x [snap [expr {$core_ux - $pair_width}] $fp(site_width) down]
    }
    place_macro -macro_name [$inst getName] -location [list $x $pair_y] \
        -orientation [orient_of $side $fp(pair_west)]
}

foreach entry $taps {
    lassign $entry phase side inst
    set centre [lindex $column_centre $phase]
    if {$side eq $fp(taps_west)} {
        set x [expr {$centre - $fp(taps_channel) / 2.0 - $taps_width}]
    } else {
        set x [expr {$centre + $fp(taps_channel) / 2.0}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $fp(site_width)] $taps_y] \
        -orientation [orient_of $side $fp(taps_west)]
}

# Keep-out ring, stored with each instance
set halo_dbu [expr {round($halo * $dbu)}]
foreach entry [concat $pairs $taps] {
    set inst [lindex $entry 2]
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Channel blockages
# ============================================================================

# The gaps between columns are too narrow for useful logic, and cells there
# crowd the routes that leave the pin channels.
set blockages {}
set gap_blockages 0
if {$gap - 2.0 * $halo < $fp(narrow_channel)} {
    for {set phase 1} {$phase < 4} {incr phase} {
        set x1 [expr {$core_lx + $phase * $column_pitch - $gap}]
        set x2 [expr {$core_lx + $phase * $column_pitch}]
        create_blockage -region [list $x1 $north_floor $x2 $core_uy] -soft
        lappend blockages [list $x1 $north_floor $x2 $core_uy]
        incr gap_blockages
    }
}
if {$fp(taps_channel) < $fp(narrow_channel)} {
    foreach centre $column_centre {
        set x1 [expr {$centre - $fp(taps_channel) / 2.0}]
        set x2 [expr {$centre + $fp(taps_channel) / 2.0}]
        set y2 [expr {$taps_y + $taps_height}]
        create_blockage -region [list $x1 $taps_y $x2 $y2] -soft
        lappend blockages [list $x1 $taps_y $x2 $y2]
    }
}

# ============================================================================
# Pins
# ============================================================================

# Bus bits are ordered by index, so phase 0 is the southernmost group on
# the west and east edges and phase 3 the northernmost.
proc side_pins {ports} {
    set pins {}
    foreach port $ports {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [string map {\\ ""} [$bterm getName]]
            if {[regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index] && $base eq $port} {
                if {$index eq ""} {
                    set index 0
                }
                lappend bits [list $index [$bterm getName]]
            }
        }
        if {$bits eq {}} {
            error "port $port is not in the netlist"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend pins [lindex $bit 1]
        }
    }
    return $pins
}

# Phase p of adc_data and adc_ovr sit together, then the reference word
proc interleave {data ovr width} {
    set pins {}
    for {set phase 0} {$phase < 4} {incr phase} {
        lappend pins {*}[lrange $data [expr {$phase * $width}] [expr {($phase + 1) * $width - 1}]]
        lappend pins [lindex $ovr $phase]
    }
    return $pins
}

set west_pins [concat \
    [interleave [side_pins adc_data] [side_pins adc_ovr] 12] \
    [side_pins clk_dp] [side_pins ref_data] [side_pins ref_strobe]]
set east_pins [concat \
    [interleave [side_pins out_data] [side_pins out_ovr] 14] \
    [side_pins out_valid]]
set north_pins [side_pins clk_cal]

set placed [concat $west_pins $east_pins $north_pins]
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        lappend south_pins [$bterm getName]
    }
}

# West and east pins spread over the south band, where the sample path is
proc place_column {pins x layer y1 y2} {
    set count [llength $pins]
    set pitch [expr {($y2 - $y1) / $count}]
    set index 0
    foreach pin $pins {
        set y [expr {$y1 + ($index + 0.5) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size {0.084 0.024} -force_to_die_boundary
        incr index
    }
}

proc place_row {pins y layer x1 x2} {
    set count [llength $pins]
    set pitch [expr {($x2 - $x1) / $count}]
    set index 0
    foreach pin $pins {
        set x [expr {$x1 + ($index + 0.5) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size {0.024 0.084} -force_to_die_boundary
        incr index
    }
}

set pin_top [expr {$south_top - $halo}]
place_column $west_pins 0.0         $fp(pin_layer_ew) $core_ly $pin_top
place_column $east_pins $die_width  $fp(pin_layer_ew) $core_ly $pin_top

# clk_cal enters between columns 1 and 2
set cal_x [expr {$core_lx + 2.0 * $column_pitch - $gap / 2.0}]
place_row $north_pins $die_height $fp(pin_layer_ns) [expr {$cal_x - 1.0}] [expr {$cal_x + 1.0}]

place_row $south_pins 0.0 $fp(pin_layer_ns) [expr {$core_lx + 4.0}] [expr {$core_ux - 4.0}]

# ============================================================================
# Rows and taps
# ============================================================================

tapcell \
    -distance        $fp(tap_distance) \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $halo \
    -halo_width_y    $halo

# ============================================================================
# Report and database
# ============================================================================

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set stream [open $build/reports/floorplan.json w]
puts $stream "\{"
puts $stream [format {  "die_um": [%.3f, %.3f],} $die_width $die_height]
puts $stream [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} $core_lx $core_ly $core_ux $core_uy]
puts $stream [format {  "aspect": %.4f,} [expr {$die_width / $die_height}]]
puts $stream [format {  "cell_area_um2": %.1f,} $cell_area]
puts $stream [format {  "macro_area_um2": %.1f,} $macro_area]
puts $stream [format {  "utilization": %.4f,} $utilization]
puts $stream [format {  "bands_um": {"south": [%.3f, %.3f], "middle": [%.3f, %.3f], "north": [%.3f, %.3f]},} \
    $core_ly $south_top $south_top $north_floor $north_floor $core_uy]
puts $stream [format {  "pair_channel_um": %.3f,} $channel]
puts $stream [format {  "column_gap_um": %.3f,} $gap]
puts $stream [format {  "taps_channel_um": %.3f,} $fp(taps_channel)]
puts $stream [format {  "column_gap_blockages": %d,} $gap_blockages]
puts $stream [format {  "soft_blockages": %d} [llength $blockages]]
puts $stream "\}"
close $stream

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

write_db $build/2_floorplan.odb
