# ==============================================================================
# pins.tcl  Port placement by edge
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [dbu]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

# Each group is centred on its edge, in the listed order, on every
# pin_spacing-th track of its layer
proc place_edge {edge patterns layer} {
    global die dbu tech block pin_spacing placed

    set ports {}
    foreach pattern $patterns {
        set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {[llength $names] == 0} {
            error "$edge edge: no port matches $pattern"
        }
        lappend ports {*}$names
    }

    set pitch  [[$tech findLayer $layer] getPitch]
    set grid   [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    } else {
        set tracks [$grid getGridX]
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    }
    set step  [expr {$pin_spacing * $pitch}]
    set first [expr {$middle - ([llength $ports] - 1) * $step / 2}]

    foreach port $ports {
        set along [lindex $tracks [lsearch -bisect -integer $tracks $first]]
        switch $edge {
            west  { set location [list [$die xMin] $along] }
            east  { set location [list [$die xMax] $along] }
            north { set location [list $along [$die yMax]] }
            south { set location [list $along [$die yMin]] }
        }
        place_pin -pin_name $port -layer $layer -force_to_die_boundary -placed_status \
            -location [lmap value $location { expr {double($value) / $dbu} }]
        if {[dict exists $placed $port]} {
            error "$port matches two edges"
        }
        dict set placed $port $edge
        set first [expr {$first + $step}]
    }
}

set placed [dict create]
foreach {edge patterns} $pin_edges {
    place_edge $edge $patterns [set pin_layer_$edge]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no edge"
    }
}

check_macros
check_constraints

write_stage_report 2_3_pins
save_stage 2_3_pins
