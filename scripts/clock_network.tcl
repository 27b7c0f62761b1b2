# =============================================================================
# clock_network.tcl  Design loading and clock network walk
# =============================================================================

# -----------------------------------------------------------------------------
# Loading
# -----------------------------------------------------------------------------

# A database is read as it stands. A DEF, as kept for the failure cases, is
# read over the kit's LEF files.
proc load_design {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
        return
    }
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_def $path
}

# -----------------------------------------------------------------------------
# Network walk
# -----------------------------------------------------------------------------

# Buffers and inverters repeat the clock and clock gates pass it on from CLK.
# Every other input that a clock net reaches is a sink when it is a clock pin
# of a register or a pin of a macro, and a stray otherwise.
proc clock_cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} {
        return repeater
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    return cell
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Returns a dict with
#   nets    list of {net trunk repeaters}, trunk set where the net drives a
#           repeater or a clock gate, repeaters counted from the port
#   sinks   list of {iterm kind repeaters}, kind register or macro
#   strays  list of pin names
#   dummies number of repeaters that drive nothing
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "no port $port"
    }
    set nets {}
    set sinks {}
    set strays {}
    set dummies 0
    set seen [dict create]
    set queue [list [list [$bterm getNet] 0]]

    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net repeaters
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set trunk 0

        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [clock_cell_kind [$inst getMaster]]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]

            if {$kind eq "macro"} {
                lappend sinks [list $iterm macro $repeaters]
            } elseif {$kind eq "repeater" || ($kind eq "gate" && $clock_pin)} {
                set step [expr {$kind eq "repeater" ? 1 : 0}]
                set fanout 0
                foreach output [$inst getITerms] {
                    set output_net [$output getNet]
                    if {[$output getIoType] ne "OUTPUT" || $output_net eq "NULL"} {
                        continue
                    }
                    incr fanout [expr {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] - 1}]
                    lappend queue [list $output_net [expr {$repeaters + $step}]]
                }
                # The tree builder's dummy loads drive nothing
                if {$fanout > 0} {
                    set trunk 1
                } else {
                    incr dummies
                }
            } elseif {$kind eq "cell" && $clock_pin} {
                lappend sinks [list $iterm register $repeaters]
            } else {
                lappend strays [iterm_name $iterm]
            }
        }
        lappend nets [list $net $trunk $repeaters]
    }

    return [dict create nets $nets sinks $sinks strays $strays dummies $dummies]
}

# Trunk nets of both clocks: {net trunk repeaters} entries of clk_core, then
# clk_reg, each level counted from its own port
set trunk_clock_ports {clk_core clk_reg}

proc clock_network_nets {} {
    set nets {}
    foreach port $::trunk_clock_ports {
        lappend nets {*}[dict get [clock_network $port] nets]
    }
    return $nets
}
