# ==============================================================================
# trunk_guides.tcl  Core clock trunk guides lifted to M6 and M7
# ==============================================================================

# The global router leaves some trunk runs on M2 to M5 even within the clock
# layer range. The detailed router follows the guides, so those runs are
# moved up here, horizontal ones to M6 and vertical ones to M7, and the via
# stacks in the routing cells that hold a pin are extended to meet them.

source scripts/clock_network.tcl

set trunk_tech  [ord::get_db_tech]
set trunk_block [ord::get_db_block]
set trunk_low   [[$trunk_tech findLayer M6] getRoutingLevel]
set trunk_horizontal M6
set trunk_vertical   M7

proc routing_layer {level} {
    return [$::trunk_tech findRoutingLayer $level]
}

# Routing cell size, from the pin guides of the port net
set cell_size 0
foreach guide [[$trunk_block findNet clk_core] getGuides] {
    set box [$guide getBox]
    if {$cell_size == 0 || [$box dx] < $cell_size} {
        set cell_size [$box dx]
    }
}
if {$cell_size == 0} {
    error "clk_core has no route guides"
}

set lifted_nets 0
set lifted_length 0
foreach entry [clock_network_nets] {
    lassign $entry net trunk
    if {!$trunk} {
        continue
    }

    # Runs below M6 move up. Single-cell guides below M6 stay only in cells
    # that hold a pin, since elsewhere they belonged to the old layer changes.
    set guides {}
    set pin_cells [dict create]
    foreach guide [$net getGuides] {
        set box  [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set term [$guide isConnectedToTerm]
        lappend guides [list [[$guide getLayer] getRoutingLevel] $rect $term]
        if {$term} {
            dict set pin_cells [lrange $rect 0 1] 1
        }
    }
    set boxes {}
    set moved 0
    foreach item $guides {
        lassign $item level rect term
        lassign $rect x0 y0 x1 y1
        set single [expr {$x1 - $x0 <= $cell_size && $y1 - $y0 <= $cell_size}]
        if {$level < $trunk_low && $single && ![dict exists $pin_cells [list $x0 $y0]]} {
            incr moved
            continue
        }
        if {$level < $trunk_low && !$single} {
            set layer [expr {$x1 - $x0 > $y1 - $y0 ? $trunk_horizontal : $trunk_vertical}]
            set level [[$trunk_tech findLayer $layer] getRoutingLevel]
            incr lifted_length [expr {max($x1 - $x0, $y1 - $y0) - $cell_size}]
            incr moved
        }
        lappend boxes [list $level $rect $term]
    }
    if {$moved == 0} {
        continue
    }
    incr lifted_nets

    # Each pin cell and each run end gets one stack from its lowest guide up
    # to the highest run through it
    set stacks [dict create]
    foreach item $boxes {
        lassign $item level rect
        lassign $rect x0 y0 x1 y1
        set ends [list [list $x0 $y0]]
        if {$x1 - $x0 > $cell_size || $y1 - $y0 > $cell_size} {
            lappend ends [list [expr {$x1 - $cell_size}] [expr {$y1 - $cell_size}]]
        }
        foreach end $ends {
            if {![dict exists $stacks $end]} {
                dict set stacks $end [list $level $level]
            }
            lassign [dict get $stacks $end] low high
            dict set stacks $end [list [expr {min($low, $level)}] [expr {max($high, $level)}]]
        }
    }
    dict for {cell range} $stacks {
        lassign $cell x y
        lassign $range low high
        foreach item $boxes {
            lassign $item level rect
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set high [expr {max($high, $level)}]
            }
        }
        dict set stacks $cell [list $low $high]
    }

    $net clearGuides
    foreach item $boxes {
        lassign $item level rect term
        set layer [routing_layer $level]
        set via [routing_layer [expr {$level >= $trunk_low ? $level - 1 : $level}]]
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$rect] 0]
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
    }
    dict for {cell range} $stacks {
        lassign $cell x y
        lassign $range low high
        set rect [odb::new_Rect $x $y [expr {$x + $cell_size}] [expr {$y + $cell_size}]]
        for {set level $low} {$level <= $high} {incr level} {
            odb::dbGuide_create $net [routing_layer $level] [routing_layer $level] $rect 0
        }
    }
}
puts [format "trunk guides: %d nets lifted, %.1f um of runs moved to %s and %s" \
    $lifted_nets [expr {double($lifted_length) / [$trunk_block getDbUnitsPerMicron]}] \
    $trunk_horizontal $trunk_vertical]

# Check of the result
set low_nets {}
foreach entry [clock_network_nets] {
    lassign $entry net trunk
    if {!$trunk} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getRoutingLevel] < $trunk_low && ([$box dx] > $cell_size || [$box dy] > $cell_size)} {
            lappend low_nets [$net getName]
            break
        }
    }
}
if {[llength $low_nets] > 0} {
    error "[llength $low_nets] trunk nets keep guides below M6, such as [lrange $low_nets 0 4]"
}
