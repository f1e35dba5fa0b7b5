# ============================================================================
# extract.tcl : clock controller cells and SDF cut from the design
# ============================================================================

# openroad passes no arguments to a script, so run.py sets CONTROLLER_SOURCE,
# CONTROLLER_TOP, CONTROLLER_CORNER, CONTROLLER_OUT, CONTROLLER_TREE and
# CONTROLLER_EDITS in the environment.
source flow/platform.tcl
source flow/backend.cfg

set source_file $::env(CONTROLLER_SOURCE)
set top         $::env(CONTROLLER_TOP)
set corner      $::env(CONTROLLER_CORNER)
set out_dir     $::env(CONTROLLER_OUT)
set keep_tree   [expr {[info exists ::env(CONTROLLER_TREE)] && $::env(CONTROLLER_TREE)}]
set edit_file   $::env(CONTROLLER_EDITS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_platform_lefs
read_platform_liberty $corner

set placed [string match *.odb $source_file]
if {$placed} {
    read_db $source_file
} else {
    read_verilog $source_file
    link_design $top
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Bad-input edits
# ----------------------------------------------------------------------------

# Applied before any delay is written, so the changed cells and wires get
# their own delays
proc edit_error {message} {
    puts "EXTRACT ERROR $message"
    exit 1
}

proc find_iterm {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        edit_error "edit names no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        edit_error "edit finds no pin $pin on $name"
    }
    return $iterm
}

set stream [open $edit_file]
set edits [split [string trim [read $stream]] "\n"]
close $stream
foreach edit $edits {
    set fields [split $edit]
    switch [lindex $fields 0] {
        net {
            lassign $fields - name pin net_name
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                edit_error "edit names no net $net_name"
            }
        }
        net_of {
            lassign $fields - name pin other other_pin
            set net [[find_iterm $other $other_pin] getNet]
            if {$net eq "NULL"} {
                edit_error "$other/$other_pin has no net"
            }
        }
        cell {
            lassign $fields - name master_name
            set inst [$block findInst $name]
            set master [$db findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} {
                edit_error "edit finds no $name or no $master_name"
            }
            if {![$inst swapMaster $master]} {
                edit_error "$master_name does not have the pins of [[$inst getMaster] getName]"
            }
            puts "EXTRACT EDIT $name is now $master_name"
            continue
        }
        default {
            edit_error "unknown edit: $edit"
        }
    }
    set iterm [find_iterm $name $pin]
    $iterm disconnect
    $iterm connect $net
    puts "EXTRACT EDIT $name/$pin now on [$net getName]"
}

# ----------------------------------------------------------------------------
# Constraints and delays
# ----------------------------------------------------------------------------

set ::clock_tree_built $keep_tree
if {$top eq "bloemhof_imc"} {
    read_sdc constraints/capture.sdc
} else {
    # The roots alone: port drivers as in the block's constraints, and one
    # tree root buffer on each root
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_dp clk_cal clk_ring scan_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set root_load [get_property [lindex [get_lib_pins */$cts(root_buffer)/A] 0] capacitance]
    set_load $root_load [all_outputs]
}
if {$placed} {
    source $rc_script
}

proc write_delays {} {
    if {$::placed} {
        estimate_parasitics -placement
    }
    write_sdf -divider / -digits 3 -no_timestamp -gzip $::out_dir/delays.sdf.gz
}

# ----------------------------------------------------------------------------
# Cells to keep
# ----------------------------------------------------------------------------

set roots {
    u_dp_clock.u_root_gate
    u_cal_clock.u_root_gate
    u_ring_clock.u_mux.u_mux
}

set keep [dict create]
set queue {}
foreach name $roots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "EXTRACT ERROR no instance $name"
        exit 1
    }
    dict set keep $name root
    lappend queue $inst
}

# Input cone of every root back to the ports
while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$other getInst]
            set driver_name [$driver getName]
            if {![dict exists $keep $driver_name]} {
                dict set keep $driver_name cone
                lappend queue $driver
            }
        }
    }
}

# One tree path from each domain root to the first register behind it
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A clock gate cell is sequential too (its latch), but it is a tree node and
# no register: an SRAM clock gate hangs on the nets above the leaf buffers,
# and run R9's first path from the clk_cal root met one before any flop
proc register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                  && [$master findMTerm GCLK] eq "NULL"}]
}

proc tree_path {root} {
    set net [output_net $root]
    set path {}
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads [list [[$iterm getInst] getName] $iterm]
            }
        }
        set next NULL
        foreach load [lsort -index 0 $loads] {
            set iterm [lindex $load 1]
            if {[register_clock $iterm]} {
                return [list $path [$iterm getInst]]
            }
        }
        foreach load [lsort -index 0 $loads] {
            set inst [[lindex $load 1] getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set next $inst
                break
            }
        }
        if {$next eq "NULL"} {
            return [list $path NULL]
        }
        lappend path $next
        set net [output_net $next]
    }
    return [list $path NULL]
}

set sinks {}
if {$keep_tree} {
    foreach name {u_dp_clock.u_root_gate u_cal_clock.u_root_gate} {
        lassign [tree_path [$block findInst $name]] path sink
        if {$sink eq "NULL"} {
            puts "EXTRACT ERROR no register behind $name"
            exit 1
        }
        foreach inst $path {
            dict set keep [$inst getName] tree
        }
        dict set keep [$sink getName] sink
        lappend sinks [list $name [$sink getName] [llength $path]]

        # Only the clock pin of the sink is wanted, and its other inputs
        # would have no driver left
        foreach iterm [$sink getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ne "CLK"} {
                $iterm disconnect
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Plain names
# ----------------------------------------------------------------------------

# The Icarus SDF reader splits an escaped name at every dot, so each kept
# cell is renamed to a plain identifier before any SDF is written.
set plain [dict create]
dict for {name role} $keep {
    set new [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _]
    if {[dict exists $plain $new]} {
        puts "EXTRACT ERROR two cells map to $new"
        exit 1
    }
    dict set plain $new $name
    [$block findInst $name] rename $new
}

# ----------------------------------------------------------------------------
# Cut and write
# ----------------------------------------------------------------------------

# With the trees built, the delays are taken before the cut, so every kept
# net has its real load. Without them the clock roots and scan_en still drive
# thousands of pins through one cell, which gives arcs of several
# nanoseconds that the finished block never has, so the delays are taken
# after the cut, with the kept cells as the only loads.
if {$keep_tree} {
    write_delays
}

# The ring output buffers, the SRAM clock gates and their nets are dont_touch
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $plain [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

if {!$keep_tree} {
    write_delays
}
write_verilog $out_dir/controllers.v

set listing [open $out_dir/cells.txt w]
dict for {new name} $plain {
    set inst [$block findInst $new]
    puts $listing "[dict get $keep $name] $new [[$inst getMaster] getName] $name"
}
foreach sink $sinks {
    lassign $sink root name depth
    puts $listing "path [regsub -all {[^A-Za-z0-9_]} $root _] [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _] $depth"
}
close $listing

puts "EXTRACT DONE [dict size $keep] cells"
