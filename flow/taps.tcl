# ==============================================================================
# taps.tcl  Well taps and end caps
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/2_3_pins.odb

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Tap distance as the platform sets it. Rows are cut a halo's width from every
# macro, and that cut is the macro keep-out. A placement blockage over the
# same area would be counted twice by the global placer (GPL-0301).
set file [open $tapcell_tcl]
set platform_taps [read $file]
close $file
if {![regexp -- {-distance\s+([0-9.]+)} $platform_taps -> platform_distance]} {
    error "no tap distance in $tapcell_tcl"
}

tapcell \
    -distance       $platform_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_taps
check_macros
check_constraints

write_stage_report 2_4_taps
save_stage 2_4_taps
write_def $pnr_dir/2_4_taps.def
