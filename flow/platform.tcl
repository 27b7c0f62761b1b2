# ==============================================================================
# platform.tcl  ASAP7 views from the installed platform
# ==============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# Same flavours as synthesis; the first gives the tie cells
set vt_flavours   [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "RVT LVT SLVT"}]
set vt_tags       [lmap vt $vt_flavours { string map {VT ""} $vt }]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [lmap tag $vt_tags { format %s/asap7sc7p5t_28_%s_1x_220121a.lef $lef_dir $tag }]
set macro_lefs    [list $lef_dir/fakeregfile_128x64.lef]

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The SRAM has a typical view only, so it is read into both corners and the
# derates widen its arcs.
set macro_libs    [list $lib_dir/fakeregfile_128x64.lib]

proc corner_libs {process} {
    global lib_dir vt_flavours macro_libs
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return [concat $files $macro_libs]
}

# Slow corner (WC, 0.63 V, 100 C) for setup, fast corner (BC, 0.77 V, 25 C) for hold
proc read_corners {} {
    define_corners slow fast
    foreach lib [corner_libs SS] {
        read_liberty -corner slow $lib
    }
    foreach lib [corner_libs FF] {
        read_liberty -corner fast $lib
    }
}

# ------------------------------------------------------------------------------
# Physical
# ------------------------------------------------------------------------------

set site_name     asap7sc7p5t
set tracks_tcl    $platform_dir/openRoad/make_tracks.tcl
set tapcell_tcl   $platform_dir/openRoad/tapcell.tcl
set rc_tcl        $platform_dir/setRC.tcl
set tie_hi        TIEHIx1_ASAP7_75t_[lindex $vt_tags 0]
set tie_lo        TIELOx1_ASAP7_75t_[lindex $vt_tags 0]
