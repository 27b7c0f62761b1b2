# ==============================================================================
# session.tcl  Stage session, constraints, regions and reports
# ==============================================================================

source flow/settings.tcl
source flow/platform.tcl

set_thread_count $threads
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

proc open_stage {db_file} {
    global rc_tcl
    read_corners
    read_db $db_file
    read_constraints
    source $rc_tcl

    # The platform gives M8 and M9 no resistance, which stops the drop
    # analysis (PSM-0021); these are the extraction rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    global pnr_dir
    write_db $pnr_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The derates follow the slow corner in a session that holds both corners.
# A warning that an object was not found means a constraint matches nothing,
# which OpenSTA only warns about.
proc read_constraints {} {
    set ::ivory_corner slow
    utl::teeStringBegin
    read_sdc $::sdc_file
    set log [utl::teeStringEnd]
    set missing [regexp -all -line {not found} $log]
    if {$missing > 0} {
        error "$::sdc_file: $missing object(s) not found"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        error "check_setup is not clean"
    }
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc box_area {box} {
    set scale [expr {double([dbu]) * [dbu]}]
    return [expr {double([$box dx]) * [$box dy] / $scale}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_macro {inst} {
    return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_tap {inst} {
    return [string equal [[$inst getMaster] getType] CORE_WELLTAP]
}

# Area of standard cells, taps excluded unless asked for
proc cell_area {{with_taps 0}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_macro $inst]} {
            continue
        }
        if {!$with_taps && [is_tap $inst]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / ([dbu] * [dbu])}]
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_macro $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$area / ([dbu] * [dbu])}]
}

proc core_area {} {
    return [box_area [[ord::get_db_block] getCoreArea]]
}

proc core_utilization {} {
    return [expr {([cell_area 1] + [macro_area]) / [core_area]}]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

proc region_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    return [lindex [$region getBoundaries] 0]
}

# Region of a location, from the region boxes
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return [$region getName]
        }
    }
    return ""
}

# Row area inside a region that no macro or halo covers
proc region_free_area {name} {
    set block [ord::get_db_block]
    set box [region_box $name]
    set halo [expr {round($::macro_halo * [dbu])}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[is_macro $inst] && [$inst isPlaced]} {
            set mbox [$inst getBBox]
            lappend keepouts [list [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
                                   [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]
        }
    }
    set area 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set x0 [expr {max([$rbox xMin], [$box xMin])}]
        set x1 [expr {min([$rbox xMax], [$box xMax])}]
        if {$x1 <= $x0 || [$rbox yMin] < [$box yMin] || [$rbox yMax] > [$box yMax]} {
            continue
        }
        set spans [list [list $x0 $x1]]
        foreach keepout $keepouts {
            lassign $keepout m0 n0 m1 n1
            if {$n0 >= [$rbox yMax] || $n1 <= [$rbox yMin]} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span s0 s1
                if {$m1 <= $s0 || $m0 >= $s1} {
                    lappend cut $span
                    continue
                }
                if {$m0 > $s0} { lappend cut [list $s0 $m0] }
                if {$m1 < $s1} { lappend cut [list $m1 $s1] }
            }
            set spans $cut
        }
        foreach span $spans {
            set area [expr {$area + double([lindex $span 1] - [lindex $span 0]) * [$rbox dy]}]
        }
    }
    return [expr {$area / ([dbu] * [dbu])}]
}

# Standard cells and taps of a region's group, or lying in its box
proc region_cell_area {name} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[is_macro $inst]} {
            continue
        }
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            if {[$group getName] ne $name} {
                continue
            }
        } else {
            if {![$inst isPlaced] || [region_at {*}[inst_center $inst]] ne $name} {
                continue
            }
        }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / ([dbu] * [dbu])}]
}

proc region_density {name} {
    return [expr {[region_cell_area $name] / [region_free_area $name]}]
}

# Repair buffers join no group, or the group of a cell they drive, wherever
# the repair put them. Every cell joins the group of the region its centre
# lies in and is pulled a tenth of a micron inside that region's edges,
# because the legalizer fails a whole group when one cell starts outside its
# region (DPL-0017).
proc join_regions {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set margin [expr {[dbu] / 10}]
    set joined 0
    set moved  0
    foreach inst [$block getInsts] {
        if {[is_macro $inst] || [is_tap $inst] || [$inst isFixed]} {
            continue
        }
        lassign [inst_center $inst] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        set name  [region_at $x $y]
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ne $name} {
            if {$group ne "NULL"} {
                $group removeInst $inst
            }
            [$block findGroup $name] addInst $inst
            incr joined
        }

        set region [region_box $name]
        set box    [$inst getBBox]
        set left   [expr {[$region xMin] + $margin}]
        set right  [expr {[$region xMax] - $margin - [$box getDX]}]
        set bottom [$core yMin]
        set top    [expr {[$core yMax] - [$box getDY]}]
        set new_x  [expr {min(max([$box xMin], $left), $right)}]
        set new_y  [expr {min(max([$box yMin], $bottom), $top)}]
        if {$new_x != [$box xMin] || $new_y != [$box yMin]} {
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    puts "regions: $joined cells joined the region they lie in, $moved moved inside its edges"
    return $joined
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

# Every macro is fixed inside the core, overlaps no other, sits on the
# manufacturing and site grids, and has its pins on the M4 tracks
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set tech  [[ord::get_db] getTech]
    set grid  [$tech getManufacturingGrid]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
    set macros {}
    foreach inst [$block getInsts] {
        if {[is_macro $inst]} {
            lappend macros $inst
        }
    }
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend problems "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % $site} {
            lappend problems "$name is off the site grid"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            if {[lsearch -exact -integer -sorted $tracks [$pin yCenter]] < 0} {
                lappend problems "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
                break
            }
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != 8} {
        lappend problems "[llength $macros] macros instead of 8"
    }
    foreach problem $problems {
        puts "macro check: $problem"
    }
    if {[llength $problems] > 0} {
        error "illegal macro placement"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Before legalization only fixed cells sit on the rails, so the check is
# limited to them until the cells are placed on rows
proc check_supplies {stage {scope placed}} {
    set options [expr {$scope eq "fixed" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options -error_file $::report_dir/$stage.$net.rpt
    }
}

# ------------------------------------------------------------------------------
# Well taps
# ------------------------------------------------------------------------------

# Row segments keyed by their lower edge, each with the taps that serve its
# lower and upper well. A row shares each well with the abutting row on that
# side, so a tap there counts where the two segments overlap.
proc tap_segments {} {
    set block [ord::get_db_block]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[is_tap $inst]} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [lindex [inst_center $inst] 0]
        }
    }
    set result {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set lower {}
        set upper {}
        foreach {y side} [list $y0 own [expr {2 * $y0 - $y1}] lower $y1 upper] {
            if {![dict exists $taps $y]} {
                continue
            }
            foreach x [dict get $taps $y] {
                if {$x < $x0 || $x > $x1} {
                    continue
                }
                if {$side in {own lower}} { lappend lower $x }
                if {$side in {own upper}} { lappend upper $x }
            }
        }
        lappend result [list $x0 $y0 $x1 $y1 [lsort -integer $lower] [lsort -integer $upper]]
    }
    return $result
}

# Distance from a point to the nearest tap of a sorted list
proc tap_distance {x taps} {
    if {[llength $taps] == 0} {
        return Inf
    }
    set index [lsearch -bisect -integer $taps $x]
    set best Inf
    foreach near [lrange $taps [expr {max(0, $index)}] [expr {$index + 1}]] {
        set best [expr {min($best, abs($x - $near))}]
    }
    return $best
}

# Largest distance from any point of a segment to a tap of one well
proc tap_reach {x0 x1 taps} {
    if {[llength $taps] == 0} {
        return Inf
    }
    set worst [expr {max([lindex $taps 0] - $x0, $x1 - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2.0)}]
    }
    return $worst
}

# Row segments with points beyond the limit, and placed cells beyond it
proc check_taps {} {
    set block [ord::get_db_block]
    set limit [expr {$::tap_limit * [dbu]}]
    set segments [tap_segments]
    set rows_far 0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 lower upper
        if {max([tap_reach $x0 $x1 $lower], [tap_reach $x0 $x1 $upper]) > $limit} {
            incr rows_far
        }
    }

    set by_row [dict create]
    foreach segment $segments {
        dict lappend by_row [lindex $segment 1] $segment
    }
    set cells_far 0
    foreach inst [$block getInsts] {
        if {[is_macro $inst] || [is_tap $inst] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [lindex [inst_center $inst] 0]
        if {![dict exists $by_row [$box yMin]]} {
            continue
        }
        foreach segment [dict get $by_row [$box yMin]] {
            lassign $segment x0 y0 x1 y1 lower upper
            if {$x >= $x0 && $x <= $x1} {
                if {max([tap_distance $x $lower], [tap_distance $x $upper]) > $limit} {
                    incr cells_far
                    puts "tap check: [$inst getName] is beyond [expr {$::tap_limit}] um of a tap"
                }
                break
            }
        }
    }

    set share [expr {double($rows_far) / [llength $segments]}]
    puts [format "tap check: %d of %d row segments reach beyond %.1f um, %d placed cells" \
        $rows_far [llength $segments] $::tap_limit $cells_far]
    if {$share > $::tap_row_share || $cells_far > 0} {
        error "well tap check failed"
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc cell_counts {} {
    set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_macro $inst]} {
            dict incr counts macros
        } elseif {[is_tap $inst]} {
            dict incr counts taps
        } else {
            dict incr counts cells
            if {[regexp {^(SDF|DFF)} $master]} {
                dict incr counts flops
            } elseif {[regexp {^(BUF|HB)} $master]} {
                dict incr counts buffers
            }
        }
    }
    return $counts
}

# The session keeps the slow corner's derates; hold at the fast corner is
# reported with its own
proc use_derates {corner} {
    set ::ivory_corner $corner
    source constraints/derates.tcl
}

proc hold_slack {corner} {
    use_derates $corner
    set slack [sta::worst_slack -corner $corner -min]
    use_derates slow
    return $slack
}

proc write_stage_report {stage} {
    global report_dir
    set lines {}
    lappend lines [format "%-28s %s" stage $stage]

    set wns [sta::worst_slack -corner slow -max]
    set tns [sta::total_negative_slack -corner slow -max]
    lappend lines [format "%-28s %10.1f ps" "setup wns slow" $wns]
    lappend lines [format "%-28s %10.1f ps" "setup tns slow" $tns]
    lappend lines [format "%-28s %10.1f ps" "hold wns slow" [hold_slack slow]]
    lappend lines [format "%-28s %10.1f ps" "hold wns fast" [hold_slack fast]]

    lappend lines [format "%-28s %10.2f %%" utilization [expr {100.0 * [core_utilization]}]]
    lappend lines [format "%-28s %10.1f um2" "cell area" [cell_area]]
    lappend lines [format "%-28s %10.1f um2" "core area" [core_area]]
    foreach region [[ord::get_db_block] getRegions] {
        set name [$region getName]
        lappend lines [format "%-28s %10.2f %%" "density $name" [expr {100.0 * [region_density $name]}]]
    }
    dict for {kind count} [cell_counts] {
        lappend lines [format "%-28s %10d" "count $kind" $count]
    }

    set text [join $lines \n]
    puts $text
    set file [open $report_dir/$stage.rpt w]
    puts $file $text
    close $file
}
