# ==============================================================================
# global_route.tcl  Global routing, repair and routed timing
# ==============================================================================

source flow/session.tcl
source flow/legalize.tcl
source scripts/clock_network.tcl

set clock_tree_built 1
open_stage $pnr_dir/4_cts.odb

set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Clock nets route on M6 and M7. The router applies this range only to clock
# nets that reach no register clock pin, which after the trunk split in the
# tree stage are exactly the trunk nets, and even those keep some runs below
# M6. The trunk guides are lifted after global routing for that reason.
set_routing_layers -signal $signal_layers -clock M6-M7

# M2 carries the rails and most pin access, so it keeps the largest reserve
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Pin access is not run here, because the detailed router computes it afresh.
# Any overflow that remains stops the router with an error.
global_route \
    -congestion_report_file $report_dir/5_1_grt.congestion_first.rpt \
    -verbose

# ------------------------------------------------------------------------------
# Repair with routed parasitics
# ------------------------------------------------------------------------------

# Setup reads about 50 ps worse on global routes than on placement estimates,
# so the design is repaired again and then routed afresh. An incremental
# route after the repair stopped with a wrapped edge usage (GRT-0228).
# Extracted wires at sign-off read slews up to 15% higher and setup about
# 20 ps worse than global routes, so repair here keeps that much in hand
set setup_margin        25
set slew_margin         20
set hold_margin         5
set hold_buffer_percent 10

estimate_parasitics -global_routing
write_stage_report 5_1_grt_first

# Timing repair leaves some long nets over the transition limit, so those
# are repaired before and after it
with_scan_enable {
    repair_design -slew_margin $slew_margin
}
repair_timing -setup -setup_margin $setup_margin
with_scan_enable {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
        -max_buffer_percent $hold_buffer_percent
    repair_design -slew_margin $slew_margin
}
legalize 5_1_grt
optimize_mirroring

check_placement -verbose
check_macros
check_constraints

global_route \
    -congestion_report_file $report_dir/5_1_grt.congestion.rpt \
    -verbose

source flow/trunk_guides.tcl

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# The detailed router follows the guides, so the report gives each trunk
# net's guide runs by layer. Runs span more than one routing cell, and the
# cells that hold a pin carry its via stack, which is not counted.
set trunk_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set routing_layers {}
set header [format "%-48s" Net]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 2 && $level <= $trunk_level + 1} {
        lappend routing_layers $layer
        append header [format " %8s" [$layer getName]]
    }
}

set trunk_file [open $report_dir/5_1_grt.trunks.rpt w]
puts $trunk_file $header
set trunks 0
set trunks_low 0
foreach entry [clock_network_nets] {
    lassign $entry net trunk
    if {!$trunk} {
        continue
    }
    incr trunks
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set run [expr {max([$box dx], [$box dy]) - $cell_size}]
        if {$run > 0} {
            dict incr lengths [[$guide getLayer] getName] $run
        }
    }
    set line [format "%-48s" [$net getName]]
    set low 0.0
    foreach layer $routing_layers {
        set name [$layer getName]
        set length [expr {[dict exists $lengths $name] ? double([dict get $lengths $name]) / [dbu] : 0.0}]
        append line [format " %8.1f" $length]
        if {[$layer getRoutingLevel] < $trunk_level} {
            set low [expr {$low + $length}]
        }
    }
    if {$low > 0.0} {
        incr trunks_low
        append line "  below M6"
    }
    puts $trunk_file $line
}
close $trunk_file
puts "clock trunks: $trunks_low of $trunks nets have guide runs below M6"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage_report 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_grt.drv.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/5_1_grt.setup.rpt
report_checks -path_delay max -corner slow > $report_dir/5_1_grt.setup_path.rpt
use_derates fast
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/5_1_grt.hold.rpt
use_derates slow

save_stage 5_1_grt
