# ==============================================================================
# floorplan.tcl  Die, core, rows, tracks and unit regions
# ==============================================================================

source flow/session.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design_name
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu   [dbu]

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

# The core is sized from the synthesized cells and the macros at the starting
# utilization. The die has a fixed aspect ratio, so the core width follows
# its height and the margin, and the height solves the quadratic for the area.
set start_cells  [cell_area]
set start_macros [macro_area]
set target_area  [expr {($start_cells + $start_macros) / $utilization}]

set margin      $core_margin
set aspect      $die_aspect
set linear      [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $target_area)) / (2.0 * $aspect)}]

# The height is a whole number of steps of eight rows, which keeps the north
# edge on the M4 track grid for the flush macros.
set core_height [expr {round($core_height / $core_step) * $core_step}]
set core_width  [expr {$aspect * $core_height + $linear}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $site_name

source $tracks_tcl

set start_utilization [expr {($start_cells + $start_macros) / [core_area]}]
if {abs($start_utilization - $utilization) > $utilization_tol} {
    error [format "starting utilization %.2f%% is off the target" [expr {100.0 * $start_utilization}]]
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

foreach {cell port} [list $tie_lo L $tie_hi H] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Outer regions take the plan's share of the width, or more when their two
# macro columns, the channel between them and the rows in front would not fit.
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set outer_plan  [expr {$core_width * (1.0 - $centre_share) / 2.0}]
set outer_min   [expr {2.0 * $macro_width + $pair_gap + 3.0 * $macro_halo + $front_rows}]
set outer_width [expr {ceil(max($outer_plan, $outer_min) / $site_width) * $site_width}]

# The ingress and the grant queue get strips of their own at the west and
# east edges, as wide as the outer macro column and its halo, so that their
# only rows are the band between the macros in the middle of the edge.
set edge_width [expr {ceil(($macro_width + $macro_halo) / $site_width) * $site_width}]

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_x1   [$core xMax]
set outer_dbu [expr {round($outer_width * $dbu)}]
set edge_dbu  [expr {round($edge_width * $dbu)}]

set region_spans [dict create \
    west_edge [list $core_x0 [expr {$core_x0 + $edge_dbu}]] \
    west      [list [expr {$core_x0 + $edge_dbu}] [expr {$core_x0 + $outer_dbu}]] \
    centre    [list [expr {$core_x0 + $outer_dbu}] [expr {$core_x1 - $outer_dbu}]] \
    east      [list [expr {$core_x1 - $outer_dbu}] [expr {$core_x1 - $edge_dbu}]] \
    east_edge [list [expr {$core_x1 - $edge_dbu}] $core_x1]]

dict for {name span} $region_spans {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]
    odb::dbGroup_create $region $name
}

# Unit membership by instance path
set unassigned {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set member ""
    foreach {region patterns} $region_units {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                set member $region
                break
            }
        }
        if {$member ne ""} {
            break
        }
    }
    if {$member eq ""} {
        lappend unassigned $inst
    } else {
        [$block findGroup $member] addInst $inst
    }
}

# Top-level glue joins the region that most of its neighbours belong to.
# Nets of more than 64 pins (clocks, resets, scan enable) are skipped, since
# they reach every region.
proc neighbour_region {inst} {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} {
                dict incr votes [$group getName]
            }
        }
    }
    set best ""
    set most 0
    dict for {name count} $votes {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    return $best
}

foreach pass {1 2} {
    set left {}
    foreach inst $unassigned {
        set name [neighbour_region $inst]
        if {$name eq "" && $pass == 1} {
            lappend left $inst
            continue
        }
        if {$name eq ""} {
            set name centre
        }
        [$block findGroup $name] addInst $inst
    }
    set unassigned $left
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set summary [format "core %.3f x %.3f um, die %.3f x %.3f um, start utilization %.2f%%, outer regions %.3f um (plan %.3f, minimum %.3f)" \
    $core_width $core_height $die_width $die_height [expr {100.0 * $start_utilization}] \
    $outer_width $outer_plan $outer_min]
puts $summary

write_stage_report 2_1_floorplan
set file [open $report_dir/2_1_floorplan.rpt a]
puts $file $summary
close $file

save_stage 2_1_floorplan
write_def $pnr_dir/2_1_floorplan.def
