# ============================================================================
# sram_gate_changed.tcl : bad input of the SRAM clock gate guard of the repair
# ============================================================================
#
# Releases the SRAM clock gates as the repairs do (flow/repair.tcl), moves
# one gate's clock output to a new net, and calls the guard, which must stop
# the session with exit code 1 and name the gate. Run from the checkout on a
# database from the tree stage on:
#
#   ODB=build/flow/7_cts.odb openroad -no_init -exit tests/cases/sram_gate_changed.tcl

read_db $::env(ODB)
source [file join [file dirname [info script]] .. .. flow repair.tcl]
set block [ord::get_db_block]
set gates [release_sram_clock_gates $block bad_input]
set gate [lindex [lindex $gates 0] 0]
set gclk [$gate findITerm GCLK]
[$gclk getNet] setDoNotTouch 0
$gclk disconnect
$gclk connect [odb::dbNet_create $block bad_input_gclk]
hold_sram_clock_gates $gates bad_input
puts "bad_input: the guard let a changed gate pass"
exit 0
