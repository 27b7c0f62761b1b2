# ==============================================================================
# clock_tree.tcl  Core clock trunk and leaf trees
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/3_place.odb

set_dont_use $dont_use_cells
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [dbu]
set core   [$block getCoreArea]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The platform estimates clock wire at 51 ohm/um, M5 has 19
set clock_rc_layer      M5
set trunk_root_cell     BUFx16f_ASAP7_75t_L
set trunk_tap_cell      BUFx12f_ASAP7_75t_L
set spine_repeater_cell BUFx16f_ASAP7_75t_L
set leaf_root_cell      BUFx12f_ASAP7_75t_L
set leaf_cells          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gate_cell           ICGx4_ASAP7_75t_L
set cluster_size        30
set cluster_diameter    50
# Clock gates are clustered by eight, since the level that drives sixteen of
# them spread over 60 um gave gates 83 ps late against 36 ps at eight
set gate_cluster_size   8
set gate_cluster_diameter 30
# Each SRAM's two clock pins take 50 fF, which needs a BUFx24 to stay within
# the clock-path transition limit at SS
set sram_clock_cell     BUFx24_ASAP7_75t_L

set_wire_rc -clock -layer $clock_rc_layer

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops around them. Their pins leave the net here and join the
# register leaves after the tree is built.
set clock_net  [$block findNet clk_core]
set sram_pins  {}
foreach iterm [$clock_net getITerms] {
    if {[is_macro [$iterm getInst]]} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off clk_core"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

proc add_buffer {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
}

# Sinks go to the tap of the region that holds them: the outer regions with
# their edge strips, and the centre
set centre_box [region_box centre]
set taps       {west centre east}
set sinks      [dict create west {} centre {} east {}]
set weights    [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    if {$x < [$centre_box xMin]} {
        set side west
    } elseif {$x >= [$centre_box xMax]} {
        set side east
    } else {
        set side centre
    }
    dict lappend sinks $side $iterm
}

# Each tap sits at the centroid of the registers it serves, behind clock
# gates too
proc sink_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set points [list [inst_center $inst]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set points {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] || [[$load getMTerm] getName] eq "CLK"} {
                    lappend points [inst_center [$load getInst]]
                }
            }
        }
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The root buffer stands at the south pin, since the port's own driver
# cannot carry a long wire within the clock slew limit
set port    [$block findBTerm clk_core]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set root_y  [expr {[$core yMin] + 2 * $row_height}]
set root    [add_buffer clk_core_root $trunk_root_cell $pin_x $root_y]
connect $root A $clock_net

set spine [odb::dbNet_create $block clk_core_spine]
$spine setSigType CLOCK
connect $root Y $spine

# The outer taps lie about 70 um from the root, too far for one stage within
# the clock slew limit, so each is fed by a repeater halfway along the spine
set tap_nets {}
foreach side $taps {
    set iterms [dict get $sinks $side]
    lassign [sink_centroid $iterms] x y
    set feed $spine
    if {$side ne "centre"} {
        set repeater [add_buffer clk_core_spine_$side $spine_repeater_cell \
            [expr {($pin_x + $x) / 2.0}] [expr {($root_y + $y) / 2.0}]]
        connect $repeater A $spine
        set feed [odb::dbNet_create $block clk_core_spine_$side]
        $feed setSigType CLOCK
        connect $repeater Y $feed
    }
    set tap [add_buffer clk_core_tap_$side $trunk_tap_cell $x $y]
    connect $tap A $feed
    set net [odb::dbNet_create $block clk_core_tap_$side]
    $net setSigType CLOCK
    connect $tap Y $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets clk_core_tap_$side
    puts [format "cts: tap %-6s at (%.1f, %.1f) um with %d sinks" $side \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $iterms]]
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# Every gated clock net is named, since a net left out of the list gets no
# tree of its own. The clock gates are sized up from the netlist's x1, which
# is slow to drive the root buffer of its leaf tree.
set gated_nets {}
set gate_master [$db findMaster $gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: [llength $gated_nets] gated nets"

# The names go as one plain string, since the tree builder splits it at
# spaces and looks each word up as it stands
clock_tree_synthesis \
    -clk_nets [join [concat $tap_nets $gated_nets clk_reg] " "] \
    -root_buf $leaf_root_cell \
    -buf_list $leaf_cells \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_size $gate_cluster_size \
    -macro_clustering_max_diameter $gate_cluster_diameter \
    -apply_ndr none

# ------------------------------------------------------------------------------
# Root buffers
# ------------------------------------------------------------------------------

# The tree builder starts every tree with a root buffer, even right behind a
# tap buffer that can drive the first level itself. Those of the clock-gate
# trees are taken out, since gated registers are the latest sinks and set the
# insertion delay. A clock gate keeps its root buffer, because the gate
# itself is too weak for the first level of its tree.
proc remove_root_buffer {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads  [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    return 1
}

# The tree builder escapes the hierarchy separator in the names it derives
set removed 0
foreach net $tap_nets {
    incr removed [remove_root_buffer clkbuf_0_[string map [list / "\\/"] $net]]
}
puts "cts: $removed of [llength $tap_nets] root buffers removed"

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro's two clock pins, 25 fF each, get a buffer of their own in front
# of the pins. It hangs from the nearest register-tree net one level above
# the leaves, so it is as deep as a leaf buffer.
proc nearest_branch {x y} {
    set best ""
    set best_distance Inf
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match "*clk_core_tap_*_regs" [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set branch 1
        foreach load [$net getITerms] {
            if {$load ne $driver && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                set branch 0
                break
            }
        }
        if {!$branch} {
            continue
        }
        lassign [inst_center [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set sram_insts {}
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    if {$inst ni $sram_insts} {
        lappend sram_insts $inst
    }
}
foreach inst $sram_insts {
    if {![regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
        error "no bank index in [$inst getName]"
    }
    set pins {}
    foreach iterm $sram_pins {
        if {[$iterm getInst] eq $inst} {
            lappend pins $iterm
        }
    }
    set x 0
    set y 0
    foreach iterm $pins {
        set x [expr {$x + [[$iterm getBBox] xCenter] / [llength $pins]}]
        set y [expr {$y + [[$iterm getBBox] yCenter] / [llength $pins]}]
    }

    # In front of the pin edge, beyond the halo
    set box   [$inst getBBox]
    set front [expr {round(($macro_halo + 1.0) * $dbu)}]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $front : [$box xMax] + $front}]

    set net [nearest_branch $x $y]
    if {$net eq ""} {
        error "no register branch for [$inst getName]"
    }
    set buffer [add_buffer clk_core_sram_$bank $sram_clock_cell $x $y]
    connect $buffer A $net
    set leaf [odb::dbNet_create $block clk_core_sram_$bank]
    $leaf setSigType CLOCK
    connect $buffer Y $leaf
    foreach iterm $pins {
        $iterm connect $leaf
    }
    puts "cts: [$inst getName] clocked from [$net getName]"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

join_regions
detailed_placement
check_placement -verbose
save_stage 4_1_tree
