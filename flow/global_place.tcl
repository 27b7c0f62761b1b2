# ==============================================================================
# global_place.tcl  Global placement by region and scan stitch
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/2_6_scan.odb

set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Each region is placed in a run of its own at the target density. The
# timing-driven mode is left off. Its kept repairs add buffers that belong to
# no region, and with virtual repairs it ran 75 minutes at this size and left
# worse slack after repair_design than plain placement. Timing is repaired
# after placement instead.
global_placement \
    -routability_driven \
    -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/stitch.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_macros
check_supplies 3_1_global fixed
check_constraints

estimate_parasitics -placement
write_stage_report 3_1_global
save_stage 3_1_global
write_def $pnr_dir/3_1_global.def
