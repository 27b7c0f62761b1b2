# ==============================================================================
# legalize.tcl  Repair and legalization in the later stages
# ==============================================================================

# Repair puts a buffer at the pin it serves, and the SRAM pins lie on the
# macro edge inside the halo, where no row is. Such cells are moved out in
# front of the nearer vertical edge, beyond the halo, before legalization.
proc clear_macro_halos {} {
    set block  [ord::get_db_block]
    set halo   [expr {round($::macro_halo * [dbu])}]
    set margin [expr {[dbu] / 10}]
    set boxes  {}
    foreach inst [$block getInsts] {
        if {[is_macro $inst]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[is_macro $inst] || [is_tap $inst] || [$inst isFixed]} {
            continue
        }
        lassign [inst_center $inst] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set cell [$inst getBBox]
            if {$x - $x0 < $x1 - $x} {
                set new_x [expr {$x0 - [$cell getDX] - $margin}]
            } else {
                set new_x [expr {$x1 + $margin}]
            }
            $inst setLocation $new_x [$cell yMin]
            incr moved
            break
        }
    }
    puts "legalize: $moved cells moved out of macro halos"
}

# A failed legalization leaves its database behind for inspection
proc legalize {stage} {
    clear_macro_halos
    join_regions
    if {[catch {detailed_placement} message]} {
        write_db $::pnr_dir/$stage.failed.odb
        error $message
    }
}

# The scan enable switches in shift mode only, and case analysis holds it at 0
# in this one, so repair would skip its tree and the scan paths. The case is
# lifted for the commands given, and the enable keeps the minimum arrival of
# shift mode, which puts its tree and the scan-in pins under hold repair too.
proc with_scan_enable {body} {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 $port
    set_input_delay {*}[at_mean_arrival clk_reg] -min 0 $port -add_delay
    uplevel 1 $body
    set_case_analysis 0 $port
}
