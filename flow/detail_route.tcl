# ==============================================================================
# detail_route.tcl  Detailed routing on M2 to M7
# ==============================================================================

source flow/session.tcl

set clock_tree_built 1
open_stage $pnr_dir/5_1_grt.odb

if {![grt::have_routes]} {
    error "$pnr_dir/5_1_grt.odb holds no global routes"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The routing layers are the session's, M2 to M7. The iterations are capped
# so that a route that stalls still ends and is judged by sign-off.
detailed_route \
    -output_drc $report_dir/5_2_route.drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 20 \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The kit states no antenna rules, and the global-route stage has checked
# the guides, so antennas are left to the sign-off check here
set violations [detailed_route_num_drvs]
set routed [design_is_routed]
puts "detailed route: $violations violations"

# Routing violations do not stop the flow. They are judged by the sign-off
# routing check, which needs the finished database to report them. An
# unrouted net does stop it.
if {$violations > 0} {
    puts "detailed route: NOT CLEAN, see $report_dir/5_2_route.drc.rpt"
}
if {!$routed} {
    write_db $pnr_dir/5_2_route.failed.odb
    error "detailed route left nets unrouted"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

save_stage 5_2_route
