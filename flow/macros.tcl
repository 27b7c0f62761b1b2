# ==============================================================================
# macros.tcl  Tenant SRAM placement
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [dbu]
set core  [$block getCoreArea]

set master      [[ord::get_db] findMaster $macro_master]
set macro_w     [$master getWidth]
set macro_h     [$master getHeight]
set site_w      [[[lindex [$block getRows] 0] getSite] getWidth]
set halo        [expr {round($macro_halo * $dbu)}]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Each outer region holds two macro columns. The outer column sits against
# the core edge, and the inner one leaves the channel of the pair in front of
# the outer column's pins and the front rows in front of its own. Width
# beyond the minimum is shared between the channel and the front rows.
set outer_w    [expr {[[region_box west] xMax] - [$core xMin]}]
set minimum_w  [expr {2 * $macro_w + round(($pair_gap + $front_rows) * $dbu) + 3 * $halo}]
set spare      [expr {max(0, $outer_w - $minimum_w) / 2}]
set channel    [expr {round($pair_gap * $dbu) + 2 * $halo + $spare}]

proc on_site {x} {
    global core site_w
    return [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
}

set west_outer [on_site [$core xMin]]
# Rounded up to the site grid, so the channel never falls below its width
set west_inner [on_site [expr {$west_outer + $macro_w + $channel + $site_w - 1}]]
set east_outer [on_site [expr {[$core xMax] - $macro_w}]]
set east_inner [on_site [expr {$east_outer - $channel - $macro_w}]]

# North macros end on the north core edge and south ones start on the south
# edge. The core height is a whole number of M4 pitches, so both stay on the
# M4 track grid of the pins.
set north_y [expr {[$core yMax] - $macro_h}]
set south_y [$core yMin]

# Bank of each slot; west macros are mirrored so that their pins face east
set slots {
    west outer north  MY
    west inner north  MY
    west outer south  MY
    west inner south  MY
    east inner north  R0
    east outer north  R0
    east inner south  R0
    east outer south  R0
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set next [dict create west 0 east 0]

foreach {side column row orient} $slots {
    set bank [lindex [dict get $macro_banks $side] [dict get $next $side]]
    dict incr next $side

    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master
            && [regexp [format $bank_pattern $bank] [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "bank $bank: [llength $found] macros found"
    }
    set inst [lindex $found 0]

    set x [set ${side}_${column}]
    set y [set ${row}_y]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient

    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "bank $bank macro moved to ([$box xMin] [$box yMin]) from ($x $y)"
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_constraints
write_stage_report 2_2_macros
save_stage 2_2_macros
