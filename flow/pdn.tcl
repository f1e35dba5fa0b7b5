# ============================================================================
# pdn.tcl : rails, straps, SRAM grids and supply pins
# ============================================================================

source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/floorplan.cfg

set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_platform_lefs
read_db $build/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M8 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $fp(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $fp(rail_width) -followpins

foreach layer {M5 M6 M7 M8} {
    lassign $fp([string tolower $layer]_strap) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V7 cuts 34 nm apart, and the deck asks for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $fp(via_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $fp(via_cut_pitch)

# ============================================================================
# SRAM grids
# ============================================================================

# Both SRAMs bring VDD and VSS as M4 bars across their full width, so M5
# straps cross them and land on the M6 straps of the core grid.
set halo $fp(macro_halo)
lassign $fp(macro_m5_strap) width spacing pitch offset
define_pdn_grid -name sram -macro -cells [list $fp(pair_master) $fp(taps_master)] \
    -voltage_domains CORE -halo [list $halo $halo $halo $halo] -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing \
    -pitch $pitch -offset $offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

set failures 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning \
            -error_file $build/reports/pdn_$net.rpt} message]} {
        puts "pdn: $net fails the grid check: $message"
        incr failures
    }
}

write_db $build/3_pdn.odb

if {$failures > 0} {
    exit 1
}
