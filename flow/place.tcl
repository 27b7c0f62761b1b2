# ==============================================================================
# place.tcl  Port buffers, repair and legalization
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/3_1_global.odb

set_dont_use $dont_use_cells
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis, and scan_en switches in
# shift mode, so it gets its buffer by hand
buffer_ports
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design

join_regions
estimate_parasitics -placement
repair_timing -setup

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

join_regions
detailed_placement

# A second round recovers the slack that legalization costs
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
optimize_mirroring

check_placement -verbose
check_macros
check_taps
check_supplies 3_place
check_constraints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_stage_report 3_place
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/3_place.setup.rpt
report_checks -path_delay max -corner slow > $report_dir/3_place.setup_path.rpt
use_derates fast
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/3_place.hold.rpt
use_derates slow

# Static drop at the slow corner's supply and the default activity, an early
# view of the grid ahead of the sign-off figure
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}

save_stage 3_place
write_def $pnr_dir/3_place.def
