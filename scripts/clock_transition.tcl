# =============================================================================
# clock_transition.tcl  Clock network pins against the clock-path transition limit
# =============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir clock_network.tcl]

proc cannot_run {text} {
    puts "CLOCK TRANSITION FAIL cannot run: $text"
    exit 2
}

# -----------------------------------------------------------------------------
# Limit
# -----------------------------------------------------------------------------

# A failure case may tighten the SDC's limit, never loosen it
set tightened ""
if {[info exists ::env(CLOCK_TRANSITION_LIMIT_PS)] && $::env(CLOCK_TRANSITION_LIMIT_PS) ne ""} {
    set tightened $::env(CLOCK_TRANSITION_LIMIT_PS)
    if {![string is double -strict $tightened] || $tightened <= 0} {
        cannot_run "CLOCK_TRANSITION_LIMIT_PS=$tightened is not a transition in ps"
    }
}

# -----------------------------------------------------------------------------
# Design and clock networks
# -----------------------------------------------------------------------------

if {![info exists ::env(FLOW_HOME)]} {
    cannot_run "FLOW_HOME is not set"
}
if {![info exists ::env(CLOCK_DB)] || ![file isfile $::env(CLOCK_DB)]} {
    cannot_run "no database in CLOCK_DB"
}
if {[catch {load_design $::env(CLOCK_DB)} message]} {
    cannot_run $message
}

# Every pin on a net of the walk is checked, from the port through drivers,
# buffer and gate inputs to register and SRAM clock pins. A data pin that a
# clock net reaches is no clock pin and is left out.
set clock_ports {clk_core clk_reg}
set clock_nets  {}
set clock_pins  [dict create]
foreach port $clock_ports {
    if {[catch {clock_network $port} network]} {
        cannot_run $network
    }
    lappend clock_nets {*}[dict get $network nets]
    set strays [dict get $network strays]
    set names [list $port]
    foreach entry [dict get $network nets] {
        foreach iterm [[lindex $entry 0] getITerms] {
            set name [iterm_name $iterm]
            if {$name ni $strays} {
                lappend names $name
            }
        }
    }
    if {[llength $names] < 2} {
        cannot_run "$port reaches no clock pin"
    }
    dict set clock_pins $port $names
}

# -----------------------------------------------------------------------------
# Timing session
# -----------------------------------------------------------------------------

# A tool error, such as a SPEF that does not parse, stops the check as well
if {[catch {source [file join $script_dir clock_timing.tcl]} message]} {
    cannot_run $message
}

# -----------------------------------------------------------------------------
# Limits from the constraints
# -----------------------------------------------------------------------------

# The timer keeps the clock-path limit, but once clocks are propagated it holds
# clock pins to the data limit in its own slew checks. The limit is therefore
# read back from the constraints as the timer writes them, and applied here.
set written [file tempfile written_path clock_transition.sdc]
close $written
if {[catch {write_sdc -no_timestamp $written_path} message]} {
    cannot_run "constraints not written back: $message"
}
set file [open $written_path]
set constraints [read $file]
close $file
file delete $written_path

set time_unit_ps [expr {[sta::unit_scale time] * 1e12}]
set limits [dict create]
foreach line [split $constraints "\n"] {
    if {![string match "set_max_transition -clock_path *" $line]} {
        continue
    }
    if {![regexp {^set_max_transition -clock_path (?:-(rise|fall) )?(\S+) \[get_clocks \{?([^ {}]+)\}?\]$} \
            $line -> edge value clock] || ![string is double -strict $value]} {
        cannot_run "unread line of the written constraints: $line"
    }
    set edges [expr {$edge eq "" ? {rise fall} : $edge}]
    foreach edge $edges {
        dict set limits $clock $edge [expr {$value * $time_unit_ps}]
    }
}

foreach port $clock_ports {
    set clock [sta::find_clock $port]
    if {$clock eq "NULL" || $clock eq ""} {
        cannot_run "the constraints define no $port"
    }
    if {![dict exists $limits $port]} {
        cannot_run "the constraints set no transition limit on the clock paths of $port"
    }
    foreach edge {rise fall} {
        if {![dict exists $limits $port $edge]} {
            cannot_run "the constraints set no $edge transition limit on the clock paths of $port"
        }
        set limit [dict get $limits $port $edge]
        if {$tightened ne "" && $tightened > $limit} {
            cannot_run [format "CLOCK_TRANSITION_LIMIT_PS=%s is not within the SDC's %.1f ps" $tightened $limit]
        }
    }
}
if {$tightened ne ""} {
    foreach port $clock_ports {
        dict set limits $port rise $tightened
        dict set limits $port fall $tightened
    }
}

# -----------------------------------------------------------------------------
# Pin transitions
# -----------------------------------------------------------------------------

# Each pin is judged on its worse edge, the one with the least margin
set results {}
foreach port $clock_ports {
    foreach name [dict get $clock_pins $port] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            cannot_run "the timer does not find $name"
        }
        set vertex [lindex [$pin vertices] 0]
        if {$vertex eq ""} {
            cannot_run "the timer has no transition at $name"
        }
        set worse ""
        foreach edge {rise fall} {
            set slew  [expr {[$vertex slew $edge max] * 1e12}]
            set limit [dict get $limits $port $edge]
            if {$worse eq "" || $limit - $slew < [lindex $worse 1] - [lindex $worse 0]} {
                set worse [list $slew $limit $edge]
            }
        }
        lappend results [list {*}$worse $port $name]
    }
}

set results [lsort -real -decreasing -index 0 $results]
set over {}
foreach result $results {
    if {[lindex $result 0] > [lindex $result 1]} {
        lappend over $result
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set limit_values {}
foreach port $clock_ports {
    foreach edge {rise fall} {
        lappend limit_values [format %.1f [dict get $limits $port $edge]]
    }
}
set limit_text [join [lsort -real -unique $limit_values] " to "]

if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set report [open $::env(CLOCK_REPORT) w]
    puts $report [format "%-8s %-9s %-5s %-9s %s" "Slew_ps" "Limit_ps" "Edge" "Clock" "Pin"]
    foreach result $over {
        lassign $result slew limit edge port name
        puts $report [format "%-8.1f %-9.1f %-5s %-9s %s" $slew $limit $edge $port $name]
    }
    close $report
}

set counts {}
foreach port $clock_ports {
    lappend counts "[llength [dict get $clock_pins $port]] $port"
}
lassign [lindex $results 0] worst_slew worst_limit worst_edge worst_port worst_name

puts "Database      $::env(CLOCK_DB)"
puts "Parasitics    $parasitics, $corner_name corner"
puts "Constraints   $sdc_files"
puts "Clock pins    [join $counts {, }]"
puts [format "Worst         %7.1f ps  %s %s" $worst_slew $worst_name $worst_edge]
puts [format "Limit         %7s ps  %s" $limit_text \
    [expr {$tightened ne "" ? "tightened from the SDC" : "SDC clock paths"}]]

if {[llength $over] > 0} {
    lassign [lindex $over 0] slew limit edge port name
    puts [format "CLOCK TRANSITION FAIL %d of %d clock pins over %s ps, worst %.1f ps at %s" \
        [llength $over] [llength $results] $limit_text $slew $name]
    exit 1
}
puts "CLOCK TRANSITION PASS"
exit 0
