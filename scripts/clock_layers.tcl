# =============================================================================
# clock_layers.tcl  Core clock trunk wire length by layer
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

proc cannot_run {text} {
    puts "CLOCK LAYERS FAIL cannot run: $text"
    exit 2
}

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Trunks route on M6 and M7. Wire on a lower layer is taken as part of the
# via stack at a pin when both its ends lie within 0.5 um of that pin's
# shape, which covers the landing and jog of a stack but not a route.
set trunk_layers {M6 M7}
set stack_reach_um 0.5

# -----------------------------------------------------------------------------
# Wire decoding
# -----------------------------------------------------------------------------

# Returns {layer x1 y1 x2 y2} for every wire segment of the net
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer ""
    set last ""
    set junctions [dict create]

    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT
                || $opcode == $::odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set junction [$decoder getJunctionValue]
            if {![dict exists $junctions $junction]} {
                cannot_run "[$net getName]: branch from unknown junction $junction"
            }
            set last [dict get $junctions $junction]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT
                                     ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne "" && $point ne $last} {
                lappend segments [list $layer {*}$last {*}$point]
            }
            set last $point
            dict set junctions [$decoder getJunctionId] $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
            dict set junctions [$decoder getJunctionId] $last
        }
    }
    return $segments
}

proc inside {box x y} {
    lassign $box x_min y_min x_max y_max
    return [expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {![info exists ::env(CLOCK_DB)] || ![file isfile $::env(CLOCK_DB)]} {
    cannot_run "no database in CLOCK_DB"
}
if {[catch {load_design $::env(CLOCK_DB)} message]} {
    cannot_run $message
}
# Both clocks' trunks follow the rule. A failure case may name one port.
set clock_ports {clk_core clk_reg}
if {[info exists ::env(CLOCK_PORTS)] && $::env(CLOCK_PORTS) ne ""} {
    set clock_ports $::env(CLOCK_PORTS)
}
set network [dict create nets {}]
foreach port $clock_ports {
    if {[catch {clock_network $port} port_network]} {
        cannot_run $port_network
    }
    dict lappend network nets {*}[dict get $port_network nets]
}

set block [ord::get_db_block]
set reach [expr {round($stack_reach_um * [$block getDbUnitsPerMicron])}]
set micron [expr {1.0 / [$block getDbUnitsPerMicron]}]

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]]} {
        lappend routing_layers [$layer getName]
    }
}
set lowest_trunk_level [lsearch $routing_layers [lindex $trunk_layers 0]]
set highest_trunk_level [lsearch $routing_layers [lindex $trunk_layers end]]
if {$lowest_trunk_level < 0 || $highest_trunk_level < 0} {
    cannot_run "the technology has no layers $trunk_layers"
}

# -----------------------------------------------------------------------------
# Trunk guides
# -----------------------------------------------------------------------------

# With CLOCK_GUIDES set, the global route guides are judged in place of the
# wires. A guide below M6 may only be one routing cell that holds a pin of
# the net, where it carries the via stack: a cell that a pin shape overlaps
# or that the router marks as connected to a pin. The cell size is the
# smallest guide side of the port net, which is one routing cell.
proc guide_results {network} {
    set block [ord::get_db_block]
    set cell_size 0
    foreach guide [[$block findNet clk_core] getGuides] {
        set box [$guide getBox]
        set side [expr {min([$box dx], [$box dy])}]
        if {$cell_size == 0 || $side < $cell_size} {
            set cell_size $side
        }
    }
    if {$cell_size == 0} {
        cannot_run "clk_core has no route guides"
    }

    set results {}
    set unrouted {}
    foreach entry [dict get $network nets] {
        lassign $entry net trunk repeaters
        if {!$trunk} {
            continue
        }
        set pin_boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        # Cells that the router marks as holding a pin of the net
        set guides [$net getGuides]
        if {[llength $guides] == 0} {
            lappend unrouted [$net getName]
            continue
        }
        set term_cells [dict create]
        foreach guide $guides {
            if {[$guide isConnectedToTerm]} {
                set box [$guide getBox]
                dict set term_cells [list [$box xMin] [$box yMin]] 1
            }
        }
        set lengths [dict create]
        set stack 0
        set excess 0
        foreach guide $guides {
            set box    [$guide getBox]
            set layer  [[$guide getLayer] getName]
            set level  [lsearch $::routing_layers $layer]
            set length [expr {max([$box dx], [$box dy]) - $cell_size}]
            dict incr lengths $layer [expr {max($length, 0)}]
            if {$level >= $::lowest_trunk_level && $level <= $::highest_trunk_level} {
                continue
            }
            set pin_cell 0
            if {$length <= 0} {
                set pin_cell [dict exists $term_cells [list [$box xMin] [$box yMin]]]
                foreach pin $pin_boxes {
                    lassign $pin x0 y0 x1 y1
                    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                        set pin_cell 1
                        break
                    }
                }
            }
            if {$pin_cell} {
                incr stack $cell_size
            } else {
                incr excess [expr {max($length, $cell_size)}]
            }
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        lappend results [list [$net getName] $repeaters $pins $lengths $stack $excess]
    }
    if {[llength $unrouted] > 0} {
        cannot_run "[llength $unrouted] trunk nets have no route guides, such as [lrange $unrouted 0 4]"
    }
    return $results
}

# -----------------------------------------------------------------------------
# Trunk nets
# -----------------------------------------------------------------------------

set guide_mode [expr {[info exists ::env(CLOCK_GUIDES)] && $::env(CLOCK_GUIDES) ne ""}]
set results {}
set unrouted {}
foreach entry [expr {$guide_mode ? {} : [dict get $network nets]}] {
    lassign $entry net trunk repeaters
    if {!$trunk} {
        continue
    }

    # Pin shapes, widened by the stack reach
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }

    set segments [wire_segments $net]
    if {[llength $segments] == 0} {
        lappend unrouted [$net getName]
        continue
    }

    set lengths [dict create]
    set stack 0
    set excess 0
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        dict incr lengths $layer $length
        set level [lsearch $routing_layers $layer]
        if {$level >= $lowest_trunk_level && $level <= $highest_trunk_level} {
            continue
        }
        set near_pin 0
        if {$level < $lowest_trunk_level} {
            foreach box $boxes {
                if {[inside $box $x1 $y1] && [inside $box $x2 $y2]} {
                    set near_pin 1
                    break
                }
            }
        }
        if {$near_pin} {
            incr stack $length
        } else {
            incr excess $length
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    lappend results [list [$net getName] $repeaters $pins $lengths $stack $excess]
}

if {$guide_mode} {
    set results [guide_results $network]
}
if {[llength $results] == 0 && [llength $unrouted] == 0} {
    cannot_run "[join $clock_ports { and }] have no trunk net"
}
if {[llength $unrouted] > 0} {
    cannot_run "[llength $unrouted] trunk nets have no routing, such as [lrange $unrouted 0 4]"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set header [format "%-36s %5s %5s" Net Level Pins]
foreach layer $routing_layers {
    append header [format " %8s" $layer]
}
append header [format " %8s %8s  %s" Stack Excess Verdict]

set title [expr {$guide_mode ? "Clock trunk guide runs" : "Clock trunk wire length"}]
set lines [list "$title in um by layer, [join $clock_ports { and }]" "" $header]
set failed {}
foreach result $results {
    lassign $result name repeaters pins lengths stack excess
    set line [format "%-36s %5d %5d" $name $repeaters $pins]
    foreach layer $routing_layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] * $micron : 0.0}]
        append line [format " %8.2f" $length]
    }
    set verdict [expr {$excess > 0 ? "FAIL" : "PASS"}]
    append line [format " %8.2f %8.2f  %s" [expr {$stack * $micron}] [expr {$excess * $micron}] $verdict]
    lappend lines $line
    if {$excess > 0} {
        lappend failed $name
    }
}
if {$guide_mode} {
    lappend lines "" "Level counts buffers and inverters from the clock port. A guide run is its length\
        beyond one routing cell. Stack counts guides below [lindex $trunk_layers 0] that are one routing\
        cell holding a pin of the net, Excess all other guides off [join $trunk_layers { and }]."
} else {
    lappend lines "" "Level counts buffers and inverters from the clock port. Stack is wire below\
        [lindex $trunk_layers 0] within $stack_reach_um um of a pin of the net, Excess is all other wire off\
        [join $trunk_layers { and }]."
}

if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set report [open $::env(CLOCK_REPORT) w]
    puts $report [join $lines \n]
    close $report
}
puts [join $lines \n]
puts ""

if {[llength $failed] > 0} {
    puts "CLOCK LAYERS FAIL [llength $failed] of [llength $results] trunk nets leave [join $trunk_layers { and }]"
    exit 1
}
puts "CLOCK LAYERS PASS [llength $results] trunk nets"
exit 0
