# ==============================================================================
# views_layout.tcl  Netlists and abstract LEF of the finished block
# ==============================================================================

source flow/settings.tcl

set db_file $::env(VIEWS_DB)
set out_dir $::env(VIEWS_DIR)
read_db $db_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Fill, decap, well taps and end caps are physical only. Tie cells drive
# logic and stay in both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
set counts [dict create physical 0 logical 0]
foreach inst [$block getInsts] {
    dict incr counts [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logical"}]
}

write_verilog -remove_cells $physical $out_dir/$design_name.v
write_verilog -include_pwr_gnd $out_dir/$design_name.pg.v
puts "views: netlists with [dict get $counts logical] instances, and [dict get $counts physical] physical-only cells in the power netlist"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Rectangles of a list less one cut rectangle
proc subtract {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set result {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
            lappend result $rect
            continue
        }
        set band0 [expr {max($y0, $cy0)}]
        set band1 [expr {min($y1, $cy1)}]
        if {$cy0 > $y0} { lappend result [list $x0 $y0 $x1 $cy0] }
        if {$cy1 < $y1} { lappend result [list $x0 $cy1 $x1 $y1] }
        if {$cx0 > $x0} { lappend result [list $x0 $band0 $cx0 $band1] }
        if {$cx1 < $x1} { lappend result [list $cx1 $band0 $x1 $band1] }
    }
    return $result
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Routing layers below the grid's straps are obstructed, and the straps
# themselves are the supply pins
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
set obstructed [lrange $routing 0 [expr {[lsearch $routing [lindex $grid_layers 0]] - 1}]]

set signal_pins {}
set pin_shapes [dict create]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes [list $layer $rect]
            dict lappend pin_shapes $layer $rect
        }
    }
    lappend signal_pins [list $name $direction $use $shapes]
}

set supply_pins {}
foreach {net_name use} {VDD POWER VSS GROUND} {
    set shapes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in $grid_layers} {
                lappend shapes [list $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
            }
        }
    }
    if {[llength $shapes] == 0} {
        error "$net_name has no strap on $grid_layers"
    }
    lappend supply_pins [list $net_name INOUT $use [lsort -unique $shapes]]
}

# Each obstruction layer is cut back around the pins on it by the layer's
# spacing, so that a router can reach them from outside the block
set obstructions {}
foreach layer_name $obstructed {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set rects [list $die_box]
    if {[dict exists $pin_shapes $layer_name]} {
        foreach pin [dict get $pin_shapes $layer_name] {
            lassign $pin x0 y0 x1 y1
            set rects [subtract $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                                             [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
        }
    }
    lappend obstructions [list $layer_name [lsort -index 1 -integer [lsort -index 0 -integer $rects]]]
}

proc pin_lines {pin} {
    lassign $pin name direction use shapes
    set lines [list "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"]
    set current ""
    foreach shape [lsort -index 0 $shapes] {
        lassign $shape layer rect
        if {$layer ne $current} {
            lappend lines "      LAYER $layer ;"
            set current $layer
        }
        lappend lines [rect_line $rect]
    }
    lappend lines "    END" "  END $name"
    return $lines
}

set lines [list \
    "# $design_name.lef  Abstract of the finished block" \
    "# Generated by flow/views_layout.tcl from [file tail $db_file]: the die outline, the" \
    "# signal pins as placed, the supply straps on [join $grid_layers { and }] as pins, and obstructions" \
    "# over [lindex $obstructed 0] to [lindex $obstructed end], cut back by the layer spacing around each pin." \
    "VERSION 5.8 ;" \
    "BUSBITCHARS \"\[\]\" ;" \
    "DIVIDERCHAR \"/\" ;" \
    "UNITS" \
    "  DATABASE MICRONS $dbu ;" \
    "END UNITS" \
    "" \
    "MACRO $design_name" \
    "  CLASS BLOCK ;" \
    "  FOREIGN $design_name 0 0 ;" \
    "  ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;" \
    "  SIZE [um [$die dx]] BY [um [$die dy]] ;" \
    "  SYMMETRY X Y ;"]
foreach pin [concat $signal_pins $supply_pins] {
    lappend lines {*}[pin_lines $pin]
}
lappend lines "  OBS"
foreach entry $obstructions {
    lassign $entry layer rects
    lappend lines "    LAYER $layer ;"
    foreach rect $rects {
        lappend lines [rect_line $rect]
    }
}
lappend lines "  END" "END $design_name" "" "END LIBRARY"

set lef_file $out_dir/$design_name.lef
set file [open $lef_file w]
puts $file [join $lines \n]
close $file

# ------------------------------------------------------------------------------
# Abstract read back
# ------------------------------------------------------------------------------

read_lef -library $lef_file
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    error "$lef_file does not give a master $design_name"
}
set pins_expected [llength [$block getBTerms]]
set pins_read [llength [$master getMTerms]]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || $pins_read != $pins_expected} {
    error "$lef_file reads back as [$master getWidth] x [$master getHeight] with $pins_read pins"
}
puts "views: $lef_file with [llength $signal_pins] signal pins, supply pins on [join $grid_layers { and }], obstructions on [join $obstructed {, }]"
