# ==============================================================================
# settings.tcl  Physical flow settings by stage
# ==============================================================================

set design_name     ivory_sch
set pnr_dir         [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist         [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ivory_sch.synth.v"}]
set report_dir      $pnr_dir/reports
set sdc_file        constraints/func.sdc
set threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization     0.52
set utilization_tol 0.01
set die_aspect      2.0
set core_margin     2.16
set core_step       2.16
# Centre region 92 um of the plan's 176 um core
set centre_share    0.5227
set density_limit   0.60

# Units by instance path; top-level glue follows the region of its neighbours
set region_units {
    west_edge {{^u_enq/}}
    west      {{^g_bank\[[0145]\]\.u_bank/}}
    centre    {{^u_bitmap/} {^u_pick/} {^u_replenish/} {^u_reg_block/} {^u_reg_bridge/} {^u_core_reset/} {^u_reg_reset/}}
    east      {{^g_bank\[[2367]\]\.u_bank/}}
    east_edge {{^u_queue/}}
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_master    fakeregfile_128x64
set macro_halo      2.0
set pair_gap        14.0
set front_rows      12.0
set bank_pattern    {^g_bank\[%d\]\.}
set macro_banks {
    west {0 1 4 5}
    east {2 3 6 7}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_west  M4
set pin_layer_east  M4
set pin_layer_north M5
set pin_layer_south M5
set pin_spacing     4
set pin_edges {
    west  {enq_*}
    east  {grant_*}
    north {reg_*}
    south {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_*}
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master      TAPCELL_ASAP7_75t_R
set tap_limit       30.0
set tap_row_share   0.02

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set grid_layers     {M8 M9}
set grid_pin_layer  M9

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_core_chains 8
set scan_exclude     {^u_(core|reg)_reset/}
set sync_first_stage {_sync/meta}

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_density   0.60
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M2-M7
