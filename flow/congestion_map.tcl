# ==============================================================================
# congestion_map.tcl  Global routing usage by tile
# ==============================================================================

# Runs under openroad -gui, where an error would leave the session open, so
# every step is caught
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

if {[catch {
    read_db $pnr_dir/5_1_grt.odb
    if {![grt::have_routes]} {
        error "$pnr_dir/5_1_grt.odb holds no global routes"
    }
    gui::dump_heatmap Routing $pnr_dir/reports/5_1_grt.congestion.csv
} message]} {
    puts "congestion map: $message"
    exit 1
}
exit
