# =============================================================================
# port_timing.tcl  Block timing at its ports at one corner
# =============================================================================

proc cannot_run {text} {
    puts "PORT TIMING FAIL cannot run: $text"
    exit 2
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach variable {PORT_CORNER PORT_DB PORT_SPEF PORT_SDC PORT_REPORT FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        cannot_run "$variable is not set"
    }
}
set corner $::env(PORT_CORNER)
if {$corner ni {SS TT FF}} {
    cannot_run "unknown corner $corner"
}
foreach variable {PORT_DB PORT_SPEF PORT_SDC} {
    if {![file isfile $::env($variable)]} {
        cannot_run "no file $::env($variable)"
    }
}

# -----------------------------------------------------------------------------
# Design at the corner
# -----------------------------------------------------------------------------

source flow/platform.tcl

suppress_message STA 1212
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(PORT_DB)

# Wires come ahead of the constraints, because the port budgets count from
# the mean clock arrival that the SDC measures as it is read
utl::teeStringBegin
read_spef $::env(PORT_SPEF)
set spef_log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $spef_log]} {
    cannot_run "the SPEF reader warned: [lindex [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $spef_log] 0]"
}

set ::ivory_corner     $corner
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PORT_SDC)} message]} {
    cannot_run "$::env(PORT_SDC): $message"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock uncertainty and loads as the timer holds them
# -----------------------------------------------------------------------------

set written [file tempfile written_path port_timing.sdc]
close $written
write_sdc -no_timestamp -digits 4 $written_path
set file [open $written_path]
set constraints [read $file]
close $file
file delete $written_path

set clock_lines {}
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [$clock sources] 0]]
    lassign [$clock waveform] rise fall
    set uncertainty [dict create]
    foreach side {setup hold} {
        set pattern [format {^set_clock_uncertainty -%s (\S+) (\[get_clocks \{)?%s(\}\])?$} $side $name]
        if {![regexp -line $pattern $constraints -> value]} {
            cannot_run "no $side uncertainty of $name in the constraints as written back"
        }
        dict set uncertainty $side $value
    }
    lappend clock_lines [join [list clock $name $port [ps [$clock period]] [ps $rise] [ps $fall] \
        [dict get $uncertainty setup] [dict get $uncertainty hold] \
        [format %.3f [mean_clock_arrival $name]]] \t]
    lappend clock_ports $port
}
if {[llength $clock_lines] == 0} {
    cannot_run "the constraints define no clock"
}

set loads [dict create]
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $constraints] {
    dict set loads $port $load
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Latest and earliest clocked arrival at a port pin, with its clock
proc arrivals {name} {
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    set clock ""
    set late  ""
    set early ""
    foreach side {max min} {
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> source]} {
                    continue
                }
                set clock $source
                set time [expr {[$path arrival] * 1e12}]
                if {$side eq "max"} {
                    set late [expr {$late eq "" ? $time : max($late, $time)}]
                } else {
                    set early [expr {$early eq "" ? $time : min($early, $time)}]
                }
            }
            $paths finish
        }
    }
    return [list $clock $late $early]
}

# Worst slack of the paths through a port, and whether a path delay bound
# rather than a check decides it
proc worst {direction port side} {
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    set kind  check
    foreach end $ends {
        if {$slack eq "" || [$end slack] < $slack} {
            set slack [$end slack]
            set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
        }
    }
    if {$slack eq ""} {
        return [list - -]
    }
    return [list [ps $slack] $kind]
}

sta::worst_slack_cmd max
set port_lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [sta::port_direction $port]
    lappend port_lines [join [list port $name $direction] \t]
    if {$name in $clock_ports} {
        continue
    }
    lassign [arrivals $name] clock late early
    if {$clock eq ""} {
        lappend port_lines [join [list untimed $name] \t]
        continue
    }
    lassign [worst [expr {$direction eq "input" ? "from" : "to"}] $port max] setup setup_kind
    lassign [worst [expr {$direction eq "input" ? "from" : "to"}] $port min] hold hold_kind
    set load -
    if {$direction eq "output"} {
        if {![dict exists $loads $name]} {
            cannot_run "output $name has no load in the constraints"
        }
        set load [dict get $loads $name]
    }
    lappend port_lines [join [list $direction $name $clock [format %.3f $late] [format %.3f $early] \
        $setup $setup_kind $hold $hold_kind $load] \t]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(PORT_REPORT) w]
puts $report "# Port timing of ivory_sch, written by scripts/port_timing.tcl"
puts $report "# Database $::env(PORT_DB), SPEF $::env(PORT_SPEF), SDC $::env(PORT_SDC)"
puts $report "# Times in ps. Inputs: arrival late and early at the pin, worst setup and hold slack from it."
puts $report "# Outputs: clocked arrival late and early at the pin, worst setup and hold slack to it, load in fF."
puts $report [join [list corner $corner] \t]
puts $report [join $clock_lines \n]
puts $report [join $port_lines \n]
close $report
puts "PORT TIMING written $::env(PORT_REPORT), corner $corner, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
exit 0
