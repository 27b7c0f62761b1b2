# =============================================================================
# clock_skew.tcl  Core clock skew and insertion at every sink
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

proc cannot_run {text} {
    puts "CLOCK SKEW FAIL cannot run: $text"
    exit 2
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set skew_limit      80.0
set insertion_limit 350.0

# A failure case may tighten a limit, never loosen it
foreach {variable name} {SKEW_LIMIT_PS skew_limit INSERTION_LIMIT_PS insertion_limit} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set value $::env($variable)
        if {![string is double -strict $value] || $value > [set $name]} {
            cannot_run "$variable=$value is not within the specification's [set $name] ps"
        }
        set $name $value
    }
}

# -----------------------------------------------------------------------------
# Design and tree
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
if {[catch {clock_network clk_core} network]} {
    cannot_run $network
}

set sinks [dict get $network sinks]
if {[llength $sinks] == 0} {
    cannot_run "clk_core reaches no sink"
}
if {[llength [dict get $network strays]] > 0} {
    puts "CLOCK SKEW FAIL clk_core reaches pins that are no clock pins: [lrange [dict get $network strays] 0 9]"
    exit 1
}

# Before the tree is built the port net reaches its sinks directly or
# through clock gates alone, and ideal clocks would give no insertion.
set unbuffered 0
foreach sink $sinks {
    if {[lindex $sink 2] == 0} {
        incr unbuffered
    }
}
if {$unbuffered > 0} {
    cannot_run "clock tree not built, $unbuffered of [llength $sinks] sinks are reached through no buffer or inverter"
}

# -----------------------------------------------------------------------------
# Timing session
# -----------------------------------------------------------------------------

set clock_nets [dict get $network nets]
source [file join [file dirname [info script]] clock_timing.tcl]

# -----------------------------------------------------------------------------
# Sink latencies
# -----------------------------------------------------------------------------

# Every sink in this design captures on the rising clock at its pin. The late
# arrival of that edge, less the time of the source edge that caused it, is
# the sink's insertion delay with the late derates applied.
set clock [sta::find_clock clk_core]
if {$clock eq "NULL" || $clock eq ""} {
    cannot_run "the constraints define no clk_core"
}

set latencies {}
set unclocked {}
foreach sink $sinks {
    lassign $sink iterm kind repeaters
    set name [iterm_name $iterm]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        cannot_run "the timer does not find $name"
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk_core ([v^]) \(clock prop} [$path tag] -> mark]} {
            continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [$clock time $source_edge]) * 1e12}]
        if {$latest eq "" || $latency > $latest} {
            set latest $latency
        }
    }
    $paths finish
    if {$latest eq ""} {
        lappend unclocked $name
        continue
    }
    lappend latencies [list $latest $name $kind $repeaters]
}
if {[llength $unclocked] > 0} {
    cannot_run "no propagated clk_core arrival at [llength $unclocked] sinks, such as [lrange $unclocked 0 4]"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set latencies  [lsort -real -index 0 $latencies]
set earliest   [lindex $latencies 0]
set latest     [lindex $latencies end]
set skew       [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion  [lindex $latest 0]
set registers  [llength [lsearch -all -index 2 $latencies register]]
set macro_pins [llength [lsearch -all -index 2 $latencies macro]]

if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set report [open $::env(CLOCK_REPORT) w]
    puts $report [format "%-10s %-9s %-10s %s" "Latency_ps" "Kind" "Repeaters" "Pin"]
    foreach entry $latencies {
        lassign $entry latency name kind repeaters
        puts $report [format "%-10.1f %-9s %-10d %s" $latency $kind $repeaters $name]
    }
    close $report
}

puts "Database      $::env(CLOCK_DB)"
puts "Parasitics    $parasitics, $corner_name corner, late derates"
puts [format "Sinks         %d register clock pins, %d macro clock pins" $registers $macro_pins]
puts [format "Earliest      %7.1f ps  %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "Latest        %7.1f ps  %s" [lindex $latest 0] [lindex $latest 1]]
puts [format "Skew          %7.1f ps  limit %.1f ps" $skew $skew_limit]
puts [format "Insertion     %7.1f ps  limit %.1f ps" $insertion $insertion_limit]

set misses {}
if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps over %.1f ps" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
    lappend misses [format "insertion %.1f ps over %.1f ps" $insertion $insertion_limit]
}
if {[llength $misses] > 0} {
    puts "CLOCK SKEW FAIL [join $misses {, }]"
    exit 1
}
puts "CLOCK SKEW PASS"
exit 0
