# ==============================================================================
# clock_slew.tcl  Clock nets within the clock transition limit
# ==============================================================================

# The SDC limits the transition on clock paths to 60 ps at every pin of the
# clock network, in each mode and at each corner. The tree builder sizes its
# buffers for the Liberty limits, and design repair leaves clock nets alone,
# so the clock drivers are sized here.
#
# repair_clock_slews reads the clock pins over a target below the limit at
# the slow corner and gives the driver of each such net the next stronger
# cell of its kind, in its own threshold voltage. A buffer that is already
# the strongest of its kind gets a twin that takes half of its loads. Where
# the driver can take no twin (a clock gate, a trunk tap or repeater, a
# register-tree root, or a buffer left with one load) and a pin is over the
# limit itself, the net is split by a buffer, and a net driven by a port gets
# a buffer at the port.
# Rounds repeat until no pin is over the target, since a stronger cell loads
# the net ahead of it more.

source scripts/clock_network.tcl

# The SDC's limit on clock paths, in ps, which every target lies below
set clock_slew_limit 60.0

# Drive steps of the clock drivers; a cell not named here steps to the first
# named cell stronger than it
set clock_buffer_steps {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set clock_buffer_rank  {BUFx2 1 BUFx3 2 BUFx4 3 BUFx4f 4 BUFx5 5 BUFx6f 6 BUFx8 7 BUFx10 8
                        BUFx12 9 BUFx12f 10 BUFx16f 11 BUFx24 12}
set clock_gate_steps   {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_split_cell   BUFx16f_ASAP7_75t_L

# Next stronger master of a clock driver, or "" where there is none
proc stronger_clock_master {master_name} {
    if {![regexp {^([A-Z]+x[0-9a-z]+?)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} {
        return ""
    }
    if {[string match ICG* $kind]} {
        set index [lsearch -exact $::clock_gate_steps $kind]
        if {$index < 0 || $index + 1 >= [llength $::clock_gate_steps]} {
            return ""
        }
        set next [lindex $::clock_gate_steps [expr {$index + 1}]]
    } elseif {[dict exists $::clock_buffer_rank $kind]} {
        set rank [dict get $::clock_buffer_rank $kind]
        set next ""
        foreach step $::clock_buffer_steps {
            if {[dict get $::clock_buffer_rank $step] > $rank} {
                set next $step
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
    } else {
        return ""
    }
    if {[[ord::get_db] findMaster $next$suffix] eq "NULL"} {
        return ""
    }
    return $next$suffix
}

# Pins of both clock networks over the target on either edge, as {iterm
# slew} pairs. The timer holds propagated clock pins to the data limit in its
# own transition report, so the pins are found by walking the networks and
# read one at a time. Where an inner target is given, it holds the pins of
# clock buffers and clock gates, and the target the sinks.
proc clock_slew_violators {target {inner_target ""}} {
    sta::worst_slack_cmd max
    set found {}
    foreach entry [clock_network_nets] {
        foreach iterm [[lindex $entry 0] getITerms] {
            set limit $target
            if {$inner_target ne ""
                    && [clock_cell_kind [[$iterm getInst] getMaster]] in {repeater gate}} {
                set limit $inner_target
            }
            set name [iterm_name $iterm]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "clock slews: the timer does not find $name"
            }
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew $edge max] * 1e12)}]
            }
            if {$slew > $limit} {
                lappend found $iterm $slew
            }
        }
    }
    return $found
}

# A buffer that takes over some loads of a clock net, placed at a point and
# legalized with the stage's other new cells
set clock_buffer_count 0

proc add_clock_buffer {net loads x y kind} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_split_cell]
    while {[$block findInst clock_slew_${kind}_$::clock_buffer_count] ne "NULL"} {
        incr ::clock_buffer_count
    }
    set name clock_slew_${kind}_$::clock_buffer_count
    set core [$block getCoreArea]
    set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
}

# The loads are halved on either side of the longer axis of their bounding
# box, as for a twin, and a buffer goes in front of the half whose centre
# lies farther from the driver, halfway between the driver and that centre,
# so that both stages drive about half of the wire and the new net stays on
# one side. A net with one load gets a repeater halfway.
proc split_clock_net {driver net} {
    lassign [inst_center $driver] dx dy
    set loads {}
    set x0 Inf
    set x1 -Inf
    set y0 Inf
    set y1 -Inf
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [inst_center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength $loads] == 0} {
        return 0
    }
    set axis  [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set half  [expr {max([llength $loads] / 2, 1)}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    if {[llength [lindex $groups 1]] == 0} {
        set groups [list {} [lindex $groups 0]]
    }
    set best -1.0
    foreach group $groups {
        if {[llength $group] == 0} {
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach load $group {
            lassign $load iterm x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $best} {
            set best $distance
            set far $group
            set fx $cx
            set fy $cy
        }
    }
    set iterms {}
    foreach load $far {
        lappend iterms [lindex $load 0]
    }
    add_clock_buffer $net $iterms [expr {($dx + $fx) / 2.0}] [expr {($dy + $fy) / 2.0}] split
    return 1
}

# A second buffer of the driver's own cell, on the same input net, takes the
# half of the loads on one side of the net's longer axis, and each buffer is
# placed at the centre of its own half. The depth of the tree stays as it
# was and each buffer drives about half of the wire.
proc clone_clock_driver {driver net} {
    set loads {}
    set x0 Inf
    set x1 -Inf
    set y0 Inf
    set y1 -Inf
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [inst_center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set axis  [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set half  [expr {[llength $loads] / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    set centres {}
    foreach group $groups {
        set sx 0.0
        set sy 0.0
        foreach load $group {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }

    set block  [ord::get_db_block]
    set master [$driver getMaster]
    set core   [$block getCoreArea]
    set places {}
    foreach centre $centres {
        lassign $centre x y
        lappend places [list \
            [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]]
    }
    $driver setLocation {*}[lindex $places 0]

    while {[$block findInst clock_slew_clone_$::clock_buffer_count] ne "NULL"} {
        incr ::clock_buffer_count
    }
    set name  clock_slew_clone_$::clock_buffer_count
    set clone [odb::dbInst_create $block $master $name]
    $clone setLocation {*}[lindex $places 1]
    $clone setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load [lindex $groups 1] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $output
    return 1
}

# A buffer fed from a cell can take a twin. One fed from a port cannot,
# since the port's net would then run to both. Neither can the trunk's taps
# and repeaters and the register-tree roots below the taps, since the clock
# balance delays each of them as one group.
proc clonable_clock_driver {inst} {
    if {[clock_cell_kind [$inst getMaster]] ne "repeater"} {
        return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
    }
    if {[regexp {^clk_core_(spine(_[a-z]+)?|tap_[a-z]+)$} [[$input getNet] getName]]} {
        return 0
    }
    set feed [[$input getNet] getFirstOutput]
    return [expr {$feed ne "NULL" && $feed ne ""}]
}

# A buffer at the port that drives a net, since the port's own driver is weak
proc buffer_clock_port {net} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    add_clock_buffer $net [$net getITerms] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}] port
}

# Parasitics are estimated again after each round by the given command; on
# extracted wires, which a stronger cell leaves as they are, it is empty.
# With restructure 0 the drivers are only made stronger: a twin, a split
# buffer or a port buffer brings new nets, which have no extracted wires to
# judge until they are routed. An inner target, where given, holds the pins
# of clock buffers and clock gates (clock_slew_violators). Returns the number
# of pins still over their target after the last round.
proc repair_clock_slews {target label {estimate {}} {rounds 6} {restructure 1} {inner_target ""}} {
    foreach value [list $target $inner_target] {
        if {$value ne "" && $value >= $::clock_slew_limit} {
            error "clock slews: target $value ps is not below the limit $::clock_slew_limit ps"
        }
    }
    if {$inner_target ne ""} {
        set label "$label (inner pins $inner_target ps)"
    }
    set violators [clock_slew_violators $target $inner_target]
    for {set round 1} {$round <= $rounds && [llength $violators] > 0} {incr round} {
        set drivers [dict create]
        set ports [dict create]
        set worst 0.0
        foreach {iterm slew} $violators {
            set worst [expr {max($worst, $slew)}]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            }
            if {$driver eq "NULL" || $driver eq ""} {
                if {[llength [$net getBTerms]] == 0} {
                    error "clock slews: [$net getName] has no driver"
                }
                if {$restructure} {
                    dict set ports [$net getName] $net
                }
                continue
            }
            set driver_name [[$driver getInst] getName]
            if {![dict exists $drivers $driver_name] || [lindex [dict get $drivers $driver_name] 1] < $slew} {
                dict set drivers $driver_name [list [$driver getNet] $slew]
            }
        }
        set resized 0
        set cloned 0
        set split 0
        dict for {inst_name entry} $drivers {
            lassign $entry net slew
            set inst [[ord::get_db_block] findInst $inst_name]
            set next [stronger_clock_master [[$inst getMaster] getName]]
            if {$next ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $next]
                incr resized
            } elseif {!$restructure} {
                continue
            } elseif {[clonable_clock_driver $inst] && [clone_clock_driver $inst $net]} {
                incr cloned
            } elseif {$slew > $::clock_slew_limit} {
                incr split [split_clock_net $inst $net]
            }
        }
        dict for {net_name net} $ports {
            buffer_clock_port $net
        }
        puts [format "clock slews %s round %d: %d pins over %.1f ps, worst %.1f ps; %d drivers stronger, %d cloned, %d nets split, %d ports buffered" \
            $label $round [expr {[llength $violators] / 2}] $target $worst $resized $cloned $split [dict size $ports]]
        if {$resized + $cloned + $split + [dict size $ports] == 0} {
            break
        }
        if {$estimate ne ""} {
            uplevel #0 $estimate
        }
        set violators [clock_slew_violators $target $inner_target]
    }
    set left [expr {[llength $violators] / 2}]
    set worst 0.0
    foreach {iterm slew} $violators {
        set worst [expr {max($worst, $slew)}]
    }
    puts [format "clock slews %s: %d pins over %.1f ps left, worst %.1f ps" $label $left $target $worst]
    return $left
}
