# ==============================================================================
# eco_reroute.tcl  Detailed route of one repair pass in a session of its own
# ==============================================================================

# The repair stage writes a pass's database before its detailed route when
# that route stopped on a pin without access point (eco.tcl,
# route_incremental). This session takes the wires off every signal net of
# the cells of the pins named in ECO_REROUTE_PINS, routes the pass with the
# repair stage's settings and writes the routed database, from which the
# stage resumes. Where the route stops on a further pin without access
# point, the session names it in 5_3_eco.reroute_pin and exits with 3.

source flow/session.tcl

set pass [expr {[info exists ::env(ECO_REROUTE_PASS)] ? $::env(ECO_REROUTE_PASS) : ""}]
if {![string is integer -strict $pass] || $pass < 1} {
    error "ECO_REROUTE_PASS=$pass is not a pass"
}
# Pin names keep the backslashes of their escaped brackets, so the list is
# split on spaces and not read as a Tcl list
set pins {}
if {[info exists ::env(ECO_REROUTE_PINS)]} {
    foreach pin [split $::env(ECO_REROUTE_PINS) " "] {
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
}
if {[llength $pins] == 0} {
    error "ECO_REROUTE_PINS names no pin"
}
set clock_tree_built 1
open_stage $pnr_dir/5_3_eco.reroute_$pass.odb
set_routing_layers -signal $signal_layers -clock M6-M7
set block [ord::get_db_block]

set cleared 0
foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "eco pass $pass: [llength $pins] cells without access point, $cleared of their nets lose their wires"

set log $report_dir/5_3_eco.reroute_$pass.log
if {[catch {tee -file $log detailed_route \
        -output_drc $report_dir/5_3_eco.drc_${pass}_reroute.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter 20 \
        -verbose 1} message]} {
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error $message
    }
    set file [open $pnr_dir/5_3_eco.reroute_pin w]
    puts $file $pin
    close $file
    puts "eco pass $pass: $pin has no access point"
    exit 3
}

puts "eco pass $pass, routed in a session of its own: [detailed_route_num_drvs] routing violations"
if {![design_is_routed]} {
    error "pass $pass: detailed route left nets unrouted"
}
write_db $pnr_dir/5_3_eco.rerouted_$pass.odb
