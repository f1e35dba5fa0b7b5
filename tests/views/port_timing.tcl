# ============================================================================
# port_timing.tcl : port slacks and arrivals, flat or through the model
# ============================================================================

# SIDE flat reads the final database with the corner's SPEF, SIDE model a top
# that holds one instance of the Liberty model. Both then take the same port
# constraints, so their figures can be compared port by port. Figures are
# taken twice, at ideal port edges and then with the signed-off drivers.
source $::env(ROOT)/flow/platform.tcl

set side   $::env(SIDE)
set corner $::env(CORNER)

if {$side eq "flat"} {
    read_platform_lefs
    read_platform_liberty $corner
    read_db $::env(ODB)
    read_spef $::env(SPEF)
} else {
    foreach lib $liberty($corner,RVT) {
        read_liberty $lib
    }
    read_liberty $::env(MODEL_LIB)
    # The early model, where there is one, serves the minimum delays
    if {[info exists ::env(EARLY_LIB)] && $::env(EARLY_LIB) ne ""} {
        read_liberty -min $::env(EARLY_LIB)
    }
    read_verilog $::env(TOP_NETLIST)
    link_design views_top
}

read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(RESULT) w]

# ============================================================================
# Port clocks
# ============================================================================

# A port is timed against the clocks of the registers it meets. The flat
# session finds them and the model session takes its list.
set checked {}
foreach pattern $::env(PORTS) {
    lappend checked {*}[get_ports $pattern]
}

proc clocks_met {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    set found {}
    foreach end $ends {
        set instance [get_cells -quiet -of_objects $end]
        if {![llength $instance]} {
            continue
        }
        foreach pin [get_pins -quiet [get_full_name $instance]/*] {
            if {[get_property $pin is_register_clock]} {
                foreach clock [get_property $pin clocks] {
                    lappend found [get_name $clock]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set port_clocks [dict create]
if {$side eq "flat"} {
    foreach port $checked {
        dict set port_clocks [get_full_name $port] [clocks_met $port]
    }
} else {
    set list [open $::env(PORT_CLOCKS)]
    foreach line [split [read $list] \n] {
        if {[llength $line] >= 2} {
            dict set port_clocks [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $list
}

dict for {name clocks} $port_clocks {
    set port [get_ports $name]
    set direction [get_property $port direction]
    puts $stream "clocks $name [join $clocks { }]"
    set add {}
    foreach clock $clocks {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock {*}$add $port
        } else {
            set_output_delay 0 -clock $clock {*}$add $port
        }
        set add -add_delay
    }
}

# ============================================================================
# Figures
# ============================================================================

# Each search frees the paths of the one before, so every figure is read
# before the next: {clock slack arrival}, or nothing for an unconstrained port.
# Path figures come in seconds, whatever the session's time unit.
proc worst {args} {
    set found [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
        return {}
    }
    set end [lindex $found 0]
    return [list [get_name [$end target_clk]] [expr {[$end slack] * 1e12}] \
                [expr {[$end data_arrival_time] * 1e12}]]
}

proc write_figures {stream condition port_clocks} {
    dict for {name clocks} $port_clocks {
        if {![llength $clocks]} {
            continue
        }
        set port [get_ports $name]
        set toward [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set late  [worst $toward $port -path_delay max]
        set early [worst $toward $port -path_delay min]
        if {![llength $late] || ![llength $early]} {
            puts $stream "untimed $condition $name"
            continue
        }
        if {$toward eq "-from"} {
            puts $stream [format "input %s %s %s %.2f %.2f" $condition $name [lindex $late 0] \
                              [lindex $late 1] [lindex $early 1]]
        } else {
            puts $stream [format "output %s %s %s %.2f %.2f" $condition $name [lindex $late 0] \
                              [lindex $late 2] [lindex $early 2]]
        }
    }
}

write_figures $stream ideal $port_clocks

read_sdc $::env(DRIVER_SDC)
write_figures $stream driven $port_clocks

puts $stream "end"
close $stream
