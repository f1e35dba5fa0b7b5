# ============================================================================
# platform.tcl : ASAP7 kit paths, views and cell lists
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# File tag and cell suffix of each flavour
set vt_tag(LVT)  L
set vt_tag(RVT)  R
set vt_tag(SLVT) SL

# SLVT stays out of mapping, so the clock trees and timing repair have the
# whole SLVT allowance of 25% of the cells
set vt_all       {LVT RVT SLVT}
set vt_synthesis {LVT RVT}
set vt_flops     LVT

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_all {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

set macros     {fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs $lef_dir/$macro.lef
}

set cell_gds {}
foreach vt $vt_all {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_$vt_tag($vt)_220121a.gds
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

set corners {SS TT FF}

# SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C
foreach corner $corners {
    foreach vt $vt_all {
        set tag $vt_tag($vt)
        set liberty($corner,$vt) [list \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
}

# The SRAMs have a typical view only, so every corner reads it
set macro_liberty {}
foreach macro $macros {
    lappend macro_liberty $lib_dir/$macro.lib
}

# Cell views of one corner in every flavour, then the macros
proc corner_liberty {corner} {
    set files {}
    foreach vt $::vt_all {
        lappend files {*}$::liberty($corner,$vt)
    }
    return [concat $files $::macro_liberty]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site      asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_$vt_tag($vt_flops)
set tie_high  [list TIEHIx1_ASAP7_75t_$vt_tag($vt_flops) H]
set tie_low   [list TIELOx1_ASAP7_75t_$vt_tag($vt_flops) L]
set min_buffer [list BUFx2_ASAP7_75t_$vt_tag($vt_flops) A Y]

set fill_cells {}
foreach vt $vt_all {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$vt_tag($vt)
    }
}

# DFFHQx4 has no scan twin, and scan or clock-gate cells come only from RTL
# instances and the scan swap, never from mapping or repair.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

set rc_script $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# OpenROAD loading
# ----------------------------------------------------------------------------

proc read_platform_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# With one corner the views are read plainly, with several each under its name
proc read_platform_liberty {{corners SS}} {
    if {[llength $corners] == 1} {
        foreach lib [corner_liberty $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
}
