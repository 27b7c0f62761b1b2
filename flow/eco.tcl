# ==============================================================================
# eco.tcl  Repair on extracted wires and incremental routing
# ==============================================================================

source flow/session.tcl
source flow/legalize.tcl

set clock_tree_built 1

# A stage resumed after pass N (ECO_RESUME_PASS) opens that pass's database,
# routed in a session of its own (route_incremental), and goes on with the
# next pass; the steps before the first pass are in that database already.
set resume_pass [expr {[info exists ::env(ECO_RESUME_PASS)] ? $::env(ECO_RESUME_PASS) : 0}]
if {![string is integer -strict $resume_pass] || $resume_pass < 0} {
    error "ECO_RESUME_PASS=$resume_pass is not a pass"
}
if {$resume_pass > 0} {
    open_stage $pnr_dir/5_3_eco.rerouted_$resume_pass.odb
} else {
    open_stage $pnr_dir/5_2_route.odb
}

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Clock nets route on M6 and M7, as in global routing. The incremental
# router otherwise takes a clock net whose pins change, such as a spine net
# that gains a delay buffer, over the signal layers. The trunk guides are
# lifted after each incremental route, as after global routing.
set_routing_layers -signal $signal_layers -clock M6-M7

set setup_margin        10
set slew_margin         10
set hold_margin         5
set hold_buffer_percent 5

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The clock stages give some buffers and their output nets one name, which
# Verilog does not allow and which the timer misreads in a SPEF, so such nets
# take a suffix
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        if {[$block findNet $new_name] ne "NULL"} {
            error "net $new_name exists already"
        }
        $net rename $new_name
        incr renamed
    }
}
puts "names: $renamed nets renamed after the instance of the same name"

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads
proc extract_wires {db spef} {
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash \
        -threads $::threads flow/extract.tcl > $::pnr_dir/logs/[file rootname [file tail $spef]].extract.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

if {$resume_pass == 0} {
    write_db $pnr_dir/5_3_eco.start.odb
    extract_wires $pnr_dir/5_3_eco.start.odb $pnr_dir/5_3_eco.before.spef
    write_stage_report 5_3_eco_before
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_eco.drv_before.rpt
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

# Cells, their masters and places, and the pins of every net, so that the
# nets that repair touches can be found afterwards
proc layout_state {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc start_pass {} {
    lassign [layout_state] ::cells_before ::nets_before
    global_route -start_incremental
}

if {$resume_pass == 0} {
    start_pass
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every output port is driven by a buffer of its own. The placement stage
# buffers the ports while case analysis holds test_mode at 0, and the gate
# that holds each scan output at 0 in function then drives a constant net,
# which buffer_ports passes over. Such ports get their buffer here, at the
# port.
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        error "output port [$bterm getName] has no driver"
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location [list $x $y] \
        -buffer_name port_buffer_eco
    incr port_buffers
}
puts "port buffers: $port_buffers output ports driven by a cell other than a buffer get one"

# ------------------------------------------------------------------------------
# Clock transition
# ------------------------------------------------------------------------------

# On extracted wires the clock drivers are made stronger again wherever a
# clock pin lies over the target, before the branches are balanced, and each
# pass does the same on the wires of the pass before, ahead of its repair.
# The target keeps 8 ps of the SDC's 60 ps in hand for sign-off's own
# extraction and for the pass's new wires. This stage only resizes: a twin
# or a split buffer brings new nets that have no extracted wires to judge
# until routed, and the incremental route on M6 and M7 can give such a net
# several times the wire of its span, so the clock network is shaped in the
# tree stage and kept here.
source flow/clock_slew.tcl
set clock_slew_target 52.0
if {$resume_pass == 0} {
    repair_clock_slews $clock_slew_target eco {} 6 0
}

# ------------------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------------------

# The clock stage balances the taps on estimated wires. On extracted wires
# the centre tap, with over half of the sinks, comes out about 50 ps later
# than the outer ones, and a clock gate that the tree builder hung a level
# higher than the rest is early by a buffer. Sinks are therefore brought
# within the skew goal of the latest one by delay buffers, ahead of each tap,
# clock gate and register tree root whose earliest tenth of sinks is early.
# The goal keeps 25 ps of the specification's 80 ps in hand, because the
# earliest tenth leaves the earliest sinks below the floor and the repair
# passes and routes that follow move the arrivals: with a goal of 65 ps the
# second full pass came out of the balance with 66.4 ps between its sinks.
set skew_goal     55.0
set balance_cell  BUFx4_ASAP7_75t_L
set balance_limit 4

# A buffer ahead of a tap or root delays the latest sinks below it as well,
# and the specification allows 350 ps of insertion. A buffer is therefore
# added only while the latest sink below it stays within the insertion goal
# after one more step of at least 20 ps. The goal keeps 10 ps in hand: the
# west banks' SRAM clock pins, delayed with their tap, came out at 357.3 ps
# once routed where this stage had read 347.8 ps (repeat at commit 99be37c).
set insertion_goal 340.0
set balance_step   20.0

# Each buffer adds 25 to 37 ps, so the last one can lift the earliest tenth
# well past the floor, and every sink below it with it: in the repair of run
# H's repeat H5 the west tap's two buffers left its earliest tenth 24.2 ps
# above the floor, and its latest sinks, 10.7 ps later once routed, 1.0 ps
# over the specification's insertion. Each buffer that a pin gains is
# therefore exchanged, last first, for the trim cell that gives the earliest
# latest sink while the earliest tenth stays at the floor. The cells are
# buffers of the balance cell's size and below, in low and super-low
# threshold voltage, which drive the short net to the tap, gate or root
# ahead of them well within the clock slew limit.
set trim_cells {
    BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
}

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

# Sink pins below a net, through buffers and, when asked, clock gates
proc clock_sinks {net {through_gates 1}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[clock_sinks $output $through_gates]
            }
        } elseif {[string match ICG* $master]} {
            if {$through_gates} {
                lappend pins {*}[clock_sinks [[$inst findITerm GCLK] getNet] 1]
            }
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc arrivals {pins} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set value [clock_arrival $pin]
        if {$value eq ""} {
            error "no clk_core arrival at $pin"
        }
        lappend values $value
    }
    return [lsort -real $values]
}

proc earliest_tenth {pins} {
    set values [arrivals $pins]
    return [lindex $values [expr {[llength $values] / 10}]]
}

# Gives one balance buffer the trim cell with the earliest latest sink below
# it among those that keep the earliest tenth at the floor
proc trim_buffer {buffer sinks} {
    set db [ord::get_db]
    set first [[$buffer getMaster] getName]
    set best $first
    set best_latest [lindex [arrivals $sinks] end]
    foreach cell $::trim_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "no trim cell $cell"
        }
        $buffer swapMaster $master
        set values [arrivals $sinks]
        if {[lindex $values [expr {[llength $values] / 10}]] >= $::floor
                && [lindex $values end] < $best_latest} {
            set best $cell
            set best_latest [lindex $values end]
        }
    }
    $buffer swapMaster [$db findMaster $best]
    if {$best ne $first} {
        puts [format "clock balance: %-48s %s for %s, latest at %.1f ps" \
            [$buffer getName] $best $first $best_latest]
    }
}

# Delay buffers ahead of one pin while the earliest tenth of its sinks lies
# below the floor
proc delay_ahead {pin sinks name} {
    set split [string last / $pin]
    set inst  [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    set term  [string range $pin [expr {$split + 1}] end]
    lassign [inst_center $inst] x y
    set added 0
    set buffers {}
    set step $::balance_step
    while {$added < $::balance_limit} {
        set values [arrivals $sinks]
        if {[lindex $values [expr {[llength $values] / 10}]] >= $::floor} {
            break
        }
        set before [lindex $values end]
        if {$before + $step > $::insertion_goal} {
            puts [format "clock balance: %-48s %4d sinks, latest at %.1f ps leaves no room for a buffer" \
                $pin [llength $sinks] $before]
            break
        }
        set net [[$inst findITerm $term] getNet]
        insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $::balance_cell \
            -location [list [expr {$x / [dbu]}] [expr {$y / [dbu]}]] -buffer_name $name
        lappend buffers [[[[$inst findITerm $term] getNet] getFirstOutput] getInst]
        incr added
        set step [expr {max($::balance_step, [lindex [arrivals $sinks] end] - $before)}]
    }
    foreach buffer [lreverse $buffers] {
        trim_buffer $buffer $sinks
    }
    if {$added > 0} {
        set values [arrivals $sinks]
        puts [format "clock balance: %-48s %4d sinks, %d buffers, earliest tenth at %.1f ps, latest at %.1f ps" \
            $pin [llength $sinks] $added [lindex $values [expr {[llength $values] / 10}]] [lindex $values end]]
    }
    return $added
}

if {$resume_pass == 0} {
    set all_sinks [clock_sinks [$block findNet clk_core]]
    set latest [lindex [arrivals $all_sinks] end]
    set floor  [expr {$latest - $skew_goal}]
    puts [format "clock balance: %d sinks, earliest %.1f ps, latest %.1f ps, floor %.1f ps" \
        [llength $all_sinks] [lindex [arrivals $all_sinks] 0] $latest $floor]

    set added 0
    foreach side {west centre east} {
        set tap [$block findInst clk_core_tap_$side]
        incr added [delay_ahead [$tap getName]/A [clock_sinks [[$tap findITerm Y] getNet]] clk_core_eco_tap]
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
            if {[llength $sinks] > 0} {
                incr added [delay_ahead [$inst getName]/CLK $sinks clk_core_eco_gate]
            }
        }
    }
    foreach side {west centre east} {
        set regs [$block findNet clk_core_tap_${side}_regs]
        if {$regs eq "NULL"} {
            error "no register tree below tap $side"
        }
        set root [[$regs getFirstOutput] getInst]
        set sinks [clock_sinks [[$root findITerm Y] getNet] 0]
        incr added [delay_ahead [$root getName]/A $sinks clk_core_eco_regs]
    }
    set values [arrivals $all_sinks]
    puts [format "clock balance: %d delay buffers, sinks from %.1f to %.1f ps" $added [lindex $values 0] [lindex $values end]]
}

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------

# test_mode is held constant in both modes, so repair would skip its net,
# which runs from the south pins to the reset synchronizers and to the gate
# at the end of every chain. Its case is lifted for the design rules.
proc repair_rules {} {
    set port [get_ports test_mode]
    unset_case_analysis $port
    with_scan_enable {
        repair_design -slew_margin $::slew_margin
    }
    set_case_analysis 0 $port
}

# Timing repair leaves some long nets over the transition limit, so the
# design rules are repaired before and after it
proc repair_pass {} {
    repair_clock_slews $::clock_slew_target pass {} 6 0
    repair_rules
    repair_timing -setup -setup_margin $::setup_margin
    with_scan_enable {
        repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 \
            -max_buffer_percent $::hold_buffer_percent
    }
    repair_rules
    repair_wire_slews
}

# repair_design finds the pins over the transition limit on extracted wires,
# but judges a repair with its own estimate of the wire from the pins'
# places. Nets that the router took round a detour, such as six-load nets
# of the pick tree with 38 fF of wire in a span of 20 um, then look fine to
# it and keep up to 187 ps at a load (second full pass and its repeat with
# three passes). Loads over the limit less the slew margin, as the timer
# reads them, get a buffer halfway between their driver and their centre,
# which halves the wire that each stage drives; the next pass reads the
# result on new wires.
set data_transition 120.0
set wire_slew_cell  BUFx4_ASAP7_75t_SL

proc repair_wire_slews {} {
    set limit [expr {$::data_transition * (1.0 - $::slew_margin / 100.0)}]
    set_max_transition $limit [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set_max_transition $::data_transition [current_design]

    # The report names pins as the timer prints them, with the brackets of
    # instance names unescaped; ports and drivers are left out
    set loads [dict create]
    set ports 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set split [string last / $name]
        if {$split < 0} {
            incr ports
            continue
        }
        set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
        set term_name [string range $name [expr {$split + 1}] end]
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "wire slews: no instance $inst_name"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict lappend loads [$net getName] $inst_name/$term_name
    }
    set added 0
    dict for {net_name names} $loads {
        set net [$::block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        lassign [inst_center [$driver getInst]] dx dy
        set x 0.0
        set y 0.0
        foreach name $names {
            set split [string last / $name]
            lassign [inst_center [$::block findInst [string range $name 0 [expr {$split - 1}]]]] lx ly
            set x [expr {$x + $lx}]
            set y [expr {$y + $ly}]
        }
        set count [llength $names]
        set x [expr {($dx + $x / $count) / 2.0 / [dbu]}]
        set y [expr {($dy + $y / $count) / 2.0 / [dbu]}]
        insert_buffer -net $net_name -load_pins $names -buffer_cell $::wire_slew_cell \
            -location [list $x $y] -buffer_name wire_slew_eco
        incr added
    }
    puts [format "wire slews: %d nets with loads over %.1f ps get a buffer, %d ports over it left to their buffers" \
        $added $limit $ports]
}

# Only new and resized cells move in legalization. Every other cell is
# locked in place, so that its wires stay valid. Nets whose pins changed, or
# whose cells moved, then lose their wires and are routed again.
proc route_pass {pass} {
    set block [ord::get_db_block]
    set changed 0
    set locked {}
    set padded {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]
                || [lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed
            lappend padded [sta::find_instance $name]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New and resized cells keep a site free on each side. Packed against
    # their neighbours on the new netlist's routed stage, the first pass left
    # a scan-enable pin without access point (DRT-1231) and 527 violations
    # that no reroute removed; with the padding the same pass routed clean.
    if {[llength $padded] > 0} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    legalize 5_3_eco
    if {[llength $padded] > 0} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    lassign [layout_state] cells_after nets_after
    set moved [dict create]
    dict for {name state} $cells_after {
        if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set touched [expr {![dict exists $::nets_before $name]
                           || [dict get $::nets_before $name] ne [dict get $nets_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco pass $pass: $changed cells new or resized, [dict size $moved] moved, $rerouted nets lose their wires"

    global_route -end_incremental -congestion_report_file $::report_dir/5_3_eco.congestion_$pass.rpt
    uplevel #0 source flow/trunk_guides.tcl
    route_incremental $pass

    puts "eco pass $pass: [detailed_route_num_drvs] routing violations"
    if {![design_is_routed]} {
        write_db $::pnr_dir/5_3_eco.failed.odb
        error "incremental route left nets unrouted"
    }
}

# The incremental route can stop on a pin that has no access point left
# (DRT-1231 on a scan-enable pin of a cell that the pass had not touched:
# clean run at commit 607b1fd, and u_replenish/g_class[23].entry[13] in the
# first pass of runs R and S). A detailed route called again in the same
# session starts from the stopped route's own results: in run R it read
# 5,305 violations after the first tenth of its first iteration and ended
# at 5,306, whereas a fresh session's pin access on that pass's placement
# found an access point for every pin. A session of its own stopped on the
# same pin in run S, and routed past it once the nets of that pin's cell had
# lost their wires. So where flow/eco_run.sh runs the stage
# (ECO_REROUTE_OUTSIDE=1), the pass's database is written before its route
# and the session ends; flow/eco_reroute.tcl takes the wires off the nets of
# the cell and routes the pass in a session of its own, and the stage
# resumes with the next pass (ECO_RESUME_PASS).
# Otherwise, as in a fault case that runs this script alone, every signal
# wire is taken out, the guides kept, and the design routed again in the
# same session, so that the stage ends and sign-off judges the routing.
# New and resized cells are padded in each pass (route_pass).
proc route_incremental {pass} {
    set log $::report_dir/5_3_eco.route_$pass.log
    set route [list detailed_route \
        -output_drc $::report_dir/5_3_eco.drc_$pass.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter 20 \
        -verbose 1]
    if {![catch {tee -file $log $route} message]} {
        return
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error $message
    }
    if {[info exists ::env(ECO_REROUTE_OUTSIDE)] && $::env(ECO_REROUTE_OUTSIDE) eq "1"} {
        write_db $::pnr_dir/5_3_eco.reroute_$pass.odb
        set file [open $::pnr_dir/5_3_eco.resume w]
        puts $file "$pass $pin"
        close $file
        puts "eco pass $pass: $pin has no access point, the pass is routed in a session of its own"
        exit 0
    }
    set cleared 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco pass $pass: $pin has no access point, all $cleared routed nets lose their wires"
    {*}$route
}

# Repair sees the nets that it changes with no wires, so each later pass
# repairs again on wires extracted after the one before. After two passes
# the second pass's own changes still left 31 pins over the transition
# limit and setup 1.3 ps short at sign-off (second full pass), so there
# are three. A fault case may run fewer.
set repair_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]
if {![string is integer -strict $repair_passes] || $repair_passes < 1} {
    error "ECO_PASSES=$repair_passes is not a count of passes"
}
for {set pass [expr {$resume_pass + 1}]} {$pass <= $repair_passes} {incr pass} {
    if {$pass > 1} {
        write_db $pnr_dir/5_3_eco.pass_[expr {$pass - 1}].odb
        extract_wires $pnr_dir/5_3_eco.pass_[expr {$pass - 1}].odb $pnr_dir/5_3_eco.pass_[expr {$pass - 1}].spef
        write_stage_report 5_3_eco_pass_[expr {$pass - 1}]
        start_pass
    }
    repair_pass
    route_pass $pass
}

check_placement -verbose
check_macros
check_constraints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

save_stage 5_3_eco
extract_wires $pnr_dir/5_3_eco.odb $pnr_dir/5_3_eco.spef
write_stage_report 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_eco.drv.rpt
repair_clock_slews $clock_slew_target final {} 0
foreach corner {slow fast} {
    use_derates $corner
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $report_dir/5_3_eco.setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $report_dir/5_3_eco.hold_$corner.rpt
}
use_derates slow
