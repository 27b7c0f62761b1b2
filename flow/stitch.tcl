# ==============================================================================
# stitch.tcl  Scan chains ordered by placed location
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# The clock is traced back through clock gates, buffers and inverters to its
# port, which holds before the tree is built
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [inst_center $inst] x y
    dict lappend flops $clock [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A strip of flops runs up its west half and down its east half, so that
# each chain starts and ends near the south edge where its ports are
proc strip_order {strip} {
    set by_x [lsort -integer -index 0 $strip]
    set half [expr {([llength $by_x] + 1) / 2}]
    set up   [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -index 1 -decreasing [lrange $by_x $half end]]
    return [lmap flop [concat $up $down] { lindex $flop 2 }]
}

# A chain never ends on the first stage of a synchronizer, since the tail
# drives a port in shift mode
proc move_sync_tail {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set name [string map {\\ ""} [[lindex $chain $index] getName]]
        if {![regexp $::sync_first_stage $name]} {
            break
        }
    }
    if {$index == 0} {
        error "every flop of a chain is a synchronizer first stage"
    }
    if {$index != $last} {
        set tail  [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $tail
    }
    return $chain
}

# clk_core flops go to eight chains of equal length (within one flop) in
# strips from west to east; chain 8 holds the clk_reg flops
set core_flops [lsort -integer -index 0 [dict get $flops clk_core]]
set total      [llength $core_flops]
set chains     {}
set start      0
for {set index 0} {$index < $scan_core_chains} {incr index} {
    set length [expr {$total / $scan_core_chains + ($index < $total % $scan_core_chains ? 1 : 0)}]
    lappend chains [move_sync_tail [strip_order [lrange $core_flops $start [expr {$start + $length - 1}]]]]
    incr start $length
}
lappend chains [move_sync_tail [strip_order [dict get $flops clk_reg]]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Each flop's SI takes the previous flop's QN, so data inverts at every stage
proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Synthesis ties each scan output low through a buffer. Once the port has
# left the net, the buffer and its tie cell drive nothing, and written out as
# Verilog the leftover net would share the port's name and drive it too.
proc remove_dead_driver {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            error "scan output net [$net getName] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
    odb::dbNet_destroy $net
}

# The last flop of a chain can hold an unknown value after reset, so each
# scan output passes through an AND gate with test_mode and stays at 0 in
# function, as in the RTL
set test_mode  [[$block findBTerm test_mode] getNet]
set out_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

proc gate_scan_out {flop net port_name index} {
    set gate [odb::dbInst_create $::block $::out_master scan_out_gate_$index]
    set box  [$flop getBBox]
    $gate setLocation [$box xMax] [$box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $::test_mode
    set output [odb::dbNet_create $::block $port_name]
    if {$output eq "NULL"} {
        error "net $port_name is still in use"
    }
    [$gate findITerm Y] connect $output
    return $output
}

set chain_file [open $pnr_dir/scan_chains.txt w]
puts $chain_file "# chain  position  instance"

set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port for chain $index"
    }

    set previous [$scan_in getNet]
    set position 0
    foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $flop]
        puts $chain_file "$index $position [$flop getName]"
        incr position
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $old
    $scan_out connect [gate_scan_out [lindex $chain end] $previous [$scan_out getName] $index]
    incr index
}
close $chain_file

set lengths [lmap chain $chains { llength $chain }]
puts "scan chains: lengths $lengths"
