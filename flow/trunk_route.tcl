# ==============================================================================
# trunk_route.tcl  Clock trunks routed ahead of the signal nets
# ==============================================================================

# The detailed router leaves the lifted guides of short trunk runs and of the
# runs between nearby pins and takes M2 to M5 instead, even with no other net
# routed (79 of 247 trunk nets of run G's routed stage). The trunk nets are
# therefore routed alone first, with M2 to M5 blocked everywhere except in a
# window around each trunk pin, so that only the via stacks at the pins can
# use those layers. Windows of two pins of one net are kept apart, since
# joined windows let the router run low between the pins. Windows of
# different nets may join: kept apart as well, they left the stacks too
# little room (over 1,000 violations after four passes on the trunks
# alone). The signal nets wait without guides, and the blockages are taken
# out before they route.

source scripts/clock_network.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set trunk_window_um     0.35
set trunk_window_gap_um 0.12
set trunk_blocked       {M2 M3 M4 M5}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc trunk_box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

# Window around each pin of the nets. Each side that faces another pin of
# the same net is narrowed to keep a gap between the two windows, down to the
# pin's own edge, so that the via stack lands on the far side of the pin.
proc trunk_windows {nets} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::trunk_window_um * $dbu)}]
    set gap   [expr {round($::trunk_window_gap_um * $dbu)}]
    set windows {}
    foreach net $nets {
        set pins {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            set left   $reach
            set bottom $reach
            set right  $reach
            set top    $reach
            foreach other $pins {
                if {$other eq $pin} {
                    continue
                }
                lassign $other ox0 oy0 ox1 oy1
                set x_gap [expr {max($ox0 - $x1, $x0 - $ox1)}]
                set y_gap [expr {max($oy0 - $y1, $y0 - $oy1)}]
                if {max($x_gap, $y_gap) - $gap >= 2 * $reach} {
                    continue
                }
                set limit [expr {max(0, (max($x_gap, $y_gap) - $gap) / 2)}]
                if {$x_gap >= $y_gap} {
                    if {$ox0 >= $x1} {
                        set right [expr {min($right, $limit)}]
                    } else {
                        set left [expr {min($left, $limit)}]
                    }
                } else {
                    if {$oy0 >= $y1} {
                        set top [expr {min($top, $limit)}]
                    } else {
                        set bottom [expr {min($bottom, $limit)}]
                    }
                }
            }
            lappend windows [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
                [expr {$x1 + $right}] [expr {$y1 + $top}]]
        }
    }
    return $windows
}

# Die area outside the windows, as rectangles in vertical slabs
proc trunk_blockage_boxes {windows} {
    set die [[ord::get_db_block] getDieArea]
    set xs [list [$die xMin] [$die xMax]]
    foreach window $windows {
        lappend xs [lindex $window 0] [lindex $window 2]
    }
    set xs [lsort -integer -unique $xs]
    set boxes {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        if {$x0 < [$die xMin] || $x1 > [$die xMax]} {
            continue
        }
        set spans {}
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$wx0 <= $x0 && $wx1 >= $x1} {
                lappend spans [list $wy0 $wy1]
            }
        }
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} {
                lappend boxes [list $x0 $y $x1 $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < [$die yMax]} {
            lappend boxes [list $x0 $y $x1 [$die yMax]]
        }
    }
    return $boxes
}

# Routes the trunk nets that have no wires, alone, and returns their count
proc route_trunks {report} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    set trunks {}
    set trunk_names [dict create]
    foreach entry [clock_network_nets] {
        lassign $entry net trunk
        if {$trunk} {
            dict set trunk_names [$net getName] 1
            if {[$net getWire] eq "NULL"} {
                lappend trunks $net
            }
        }
    }
    if {[llength $trunks] == 0} {
        puts "trunk route: no trunk net to route"
        return 0
    }

    # Guides of the other nets are held back
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $trunk_names [$net getName]] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isConnectedToTerm]]
        }
        if {[llength $guides] > 0} {
            lappend held [list $net $guides]
            $net clearGuides
        }
    }

    set windows [trunk_windows $trunks]
    set boxes   [trunk_blockage_boxes $windows]
    set blockages {}
    foreach name $::trunk_blocked {
        set layer [$tech findLayer $name]
        foreach box $boxes {
            lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    puts "trunk route: [llength $trunks] trunk nets, [llength $windows] pin windows,\
        [llength $blockages] blockages on $::trunk_blocked"

    detailed_route \
        -output_drc $report \
        -drc_report_iter_step 5 \
        -droute_end_iter 20 \
        -verbose 1
    set violations [detailed_route_num_drvs]

    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    foreach entry $held {
        lassign $entry net guides
        foreach guide $guides {
            lassign $guide layer via box term
            if {$via eq "NULL"} {
                set via $layer
            }
            set copy [odb::dbGuide_create $net $layer $via $box 0]
            if {$term} {
                $copy setIsConnectedToTerm 1
            }
        }
    }

    set unrouted 0
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "trunk route: $violations violations, $unrouted trunk nets left unrouted"
    if {$unrouted > 0} {
        error "trunk route left $unrouted trunk nets unrouted"
    }
    return [llength $trunks]
}
