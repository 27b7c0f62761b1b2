# ==============================================================================
# cts.tcl  Branch balancing and repair after the clock tree
# ==============================================================================

source flow/session.tcl
source flow/legalize.tcl

open_stage $pnr_dir/4_1_tree.odb

set_dont_use $dont_use_cells
set block  [ord::get_db_block]

set setup_margin        5
set hold_margin         5
set hold_buffer_percent 20
set balance_cell        BUFx4_ASAP7_75t_L
set balance_step        25.0
set balance_limit       8

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree once the flag is
# set, so the constraints are read again here before any repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Trunk nets drive buffers and clock gates alone before anything is balanced
source flow/trunk_split.tcl
estimate_parasitics -placement

# Clock drivers are made stronger until every clock pin lies within its
# target, before the branches are balanced. The wires are estimated on M5
# as in the tree stage; the platform's clock wire values read up to half as
# much again. The sinks' target keeps 12 ps of the SDC's 60 ps in hand for
# the routed wires. The nets between clock buffers and gates come out of the
# detailed route on M6 and M7 further over their estimate, since each of
# their pins takes a via stack that the estimate leaves out, so the pins of
# clock buffers and gates are held to 36 ps. On the routed clock network of
# run Q, every such pin over 56 ps read 37.6 ps or more on these estimates,
# and every sink at most 53.0 ps after the route with 46.3 ps here.
source flow/clock_slew.tcl
set clock_slew_target       48.0
set clock_slew_inner_target 36.0
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_slews $clock_slew_target tree {estimate_parasitics -placement} 6 1 $clock_slew_inner_target
source $rc_tcl
estimate_parasitics -placement

report_clock_skew -setup -corner slow > $report_dir/4_cts.skew.rpt
write_stage_report 4_cts_tree

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

# Latest clk_core arrival at a pin, slow corner, in ps
proc clock_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set clock [sta::find_clock clk_core]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk_core \^ \(clock prop} [$path tag]]} {
            continue
        }
        set time [expr {([$path arrival] - [$clock time rise]) * 1e12}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Register clock pins below a net, split by whether a clock gate lies on the
# way, through buffers, clock gates and the SRAM buffers
proc tree_sinks {net gated} {
    set found [dict create free {} gated {}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            # The tree builder's dummy loads drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set below [tree_sinks $output $gated]
        } elseif {[string match ICG* $master]} {
            set below [tree_sinks [[$inst findITerm GCLK] getNet] 1]
        } else {
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set below [dict create free {} gated {}]
            dict lappend below [expr {$gated ? "gated" : "free"}] $name
        }
        dict for {kind pins} $below {
            dict set found $kind [concat [dict get $found $kind] $pins]
        }
    }
    return $found
}

proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay buffers are added ahead of one pin until the mean arrival of a group
# of sinks comes within half a buffer of the target
proc delay_group {pin x y prefix sinks target} {
    set inst_name [lindex [split $pin /] 0]
    set added 0
    set step  $::balance_step
    while {1} {
        set mean [mean_arrival $sinks]
        if {$target - $mean < $step / 2.0 || $added >= $::balance_limit} {
            break
        }
        set net [[[$::block findInst $inst_name] findITerm A] getNet]
        insert_buffer -net [$net getName] -load_pins [list $pin] \
            -buffer_cell $::balance_cell -location [list [expr {$x / [dbu]}] [expr {$y / [dbu]}]] \
            -buffer_name ${prefix}_$added
        incr added
        set step [expr {[mean_arrival $sinks] - $mean}]
    }
    return [list $added [expr {$target - [mean_arrival $sinks]}]]
}

# Below each tap the tree builder makes one tree for the clock gates and one
# for the registers, and the gated registers come later by the gate and its
# own tree. The latest tap's gated registers set the target. Buffers ahead
# of a tap delay the whole tap until its gated registers reach the target,
# and buffers ahead of its register tree's root then delay the free
# registers and the SRAM pins.
set groups [dict create]
foreach side {west centre east} {
    set regs_net [$block findNet clk_core_tap_${side}_regs]
    if {$regs_net eq "NULL"} {
        error "no register tree below tap $side"
    }
    dict set groups $side [tree_sinks [$block findNet clk_core_tap_$side] 0]
}
set target 0.0
foreach side {west centre east} {
    set target [expr {max($target, [mean_arrival [dict get $groups $side gated]])}]
}
puts [format "cts: target mean arrival %.1f ps" $target]

foreach side {west centre east} {
    set gated [dict get $groups $side gated]
    set free  [dict get $groups $side free]

    set tap [$block findInst clk_core_tap_$side]
    lassign [inst_center $tap] x y
    lassign [delay_group clk_core_tap_$side/A $x $y clk_core_delay_$side $gated $target] tap_added tap_gap

    set regs_root [[[$block findNet clk_core_tap_${side}_regs] getFirstOutput] getInst]
    lassign [inst_center $regs_root] x y
    lassign [delay_group [$regs_root getName]/A $x $y clk_core_balance_$side $free $target] regs_added regs_gap

    puts [format "cts: tap %-6s %4d gated %4d free, %d and %d buffers, %.1f and %.1f ps short of the target" \
        $side [llength $gated] [llength $free] $tap_added $regs_added $tap_gap $regs_gap]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

with_scan_enable {
    repair_design
}
legalize 4_cts

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Timing repair leaves some long nets over the transition limit, so the
# design rules are repaired once more at the end
with_scan_enable {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
        -max_buffer_percent $hold_buffer_percent
    repair_design
}
legalize 4_cts
optimize_mirroring

check_placement -verbose
check_macros
check_taps
check_constraints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_stage_report 4_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts.drv.rpt
report_clock_skew -setup -corner slow >> $report_dir/4_cts.skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/4_cts.setup.rpt
report_checks -path_delay max -corner slow > $report_dir/4_cts.setup_path.rpt
use_derates fast
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/4_cts.hold.rpt
report_checks -path_delay min -corner fast > $report_dir/4_cts.hold_path.rpt
use_derates slow

save_stage 4_cts
write_def $pnr_dir/4_cts.def
