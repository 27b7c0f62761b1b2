# =============================================================================
# timing_model_check.tcl  Timing model against the block at its ports
# =============================================================================

proc cannot_run {text} {
    puts "TIMING MODEL FAIL cannot run: $text"
    exit 2
}

# -----------------------------------------------------------------------------
# Tolerance
# -----------------------------------------------------------------------------

# Each port slack and clock-to-output time read through the model must lie
# within this of the block's own figure at the same corner. The model adds a
# load at its output pin to the block's own pin and wire load, which is left
# out of the load axis, and that alone moves a clock-to-output time by up to
# half a picosecond.
set tolerance_ps 1.0

# -----------------------------------------------------------------------------
# Block report
# -----------------------------------------------------------------------------

foreach variable {MODEL_LIB MODEL_PORTS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        cannot_run "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        cannot_run "no file $::env($variable)"
    }
}

set file [open $::env(MODEL_PORTS)]
set report_lines [split [read $file] \n]
close $file

set corner  ""
set clocks  {}
set ports   {}
set timed   {}
set untimed {}
set expected [dict create corner 2 clock 9 port 3 input 10 output 10 untimed 2]
set number 0
foreach line $report_lines {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {![dict exists $expected [lindex $fields 0]] || [llength $fields] != [dict get $expected [lindex $fields 0]]} {
        cannot_run "$::env(MODEL_PORTS) line $number is not read: $line"
    }
    switch -- [lindex $fields 0] {
        corner {
            set corner [lindex $fields 1]
        }
        clock {
            lappend clocks [lrange $fields 1 end]
        }
        port {
            lappend ports [lrange $fields 1 2]
        }
        input - output {
            if {![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
                cannot_run "$::env(MODEL_PORTS) line $number is not read: $line"
            }
            lappend timed $fields
        }
        untimed {
            lappend untimed [lindex $fields 1]
        }
    }
}
if {$corner ni {SS TT FF} || [llength $clocks] == 0 || [llength $ports] == 0 || [llength $timed] == 0} {
    cannot_run "$::env(MODEL_PORTS) holds no corner, clock, port list or timed port"
}

# The slow view carries the latest clock to output, the fast view the earliest
set carried [dict get {SS max TT max FF min} $corner]

# -----------------------------------------------------------------------------
# Model in a top of its own
# -----------------------------------------------------------------------------

set library_name ivory_sch_$corner
if {[catch {read_liberty $::env(MODEL_LIB)} message]} {
    cannot_run "$::env(MODEL_LIB) is not read: $message"
}
if {[sta::find_liberty $library_name] eq "NULL"} {
    cannot_run "$::env(MODEL_LIB) holds no library $library_name, the $corner view"
}

# Buses of the report's port bits, declared whole
set widths [dict create]
foreach entry $ports {
    lassign $entry name direction
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        dict set widths $base direction $direction
        set top [expr {[dict exists $widths $base top] ? max([dict get $widths $base top], $index) : $index}]
        dict set widths $base top $top
    } else {
        dict set widths $name direction $direction
    }
}
set declarations {}
set connections {}
dict for {name entry} $widths {
    set range [expr {[dict exists $entry top] ? "\[[dict get $entry top]:0\] " : ""}]
    lappend declarations "  [dict get $entry direction] $range$name;"
    lappend connections "    .$name\($name\)"
}
set work [file tempfile wrapper_path timing_model_top.v]
puts $work "module ivory_sch_top ([join [dict keys $widths] {, }]);"
puts $work [join $declarations \n]
puts $work "  ivory_sch u_block ("
puts $work [join $connections ",\n"]
puts $work "  );"
puts $work "endmodule"
close $work
read_verilog $wrapper_path
file delete $wrapper_path
if {![link_design ivory_sch_top]} {
    cannot_run "the model's ports do not link to the block's"
}

# -----------------------------------------------------------------------------
# Clocks and budgets as the block saw them
# -----------------------------------------------------------------------------

# Every input arrival and output load is the block's own at this corner, so
# the budgets count from the same mean clock arrival as there
foreach entry $clocks {
    lassign $entry name port period rise fall setup hold mean
    create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $port]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold  $hold  [get_clocks $name]
}
set_propagated_clock [all_clocks]

foreach fields $timed {
    lassign $fields direction name clock late early
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $late  [get_ports $name]
        set_input_delay -clock $clock -min $early [get_ports $name]
    } else {
        set_load [lindex $fields 9] [get_ports $name]
    }
}

# -----------------------------------------------------------------------------
# Model figures
# -----------------------------------------------------------------------------

proc worst_slack {port side} {
    set slack ""
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [expr {[$end slack] * 1e12}]
        set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
    }
    return $slack
}

proc arrival {name side} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set time ""
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set value [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
            if {$time eq ""} {
                set time $value
            } else {
                set time [expr {$side eq "max" ? max($time, $value) : min($time, $value)}]
            }
        }
        $paths finish
    }
    return $time
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

sta::worst_slack_cmd max
set mean_line [join [lmap entry $clocks { format "%s %.1f ps" [lindex $entry 0] [lindex $entry end] }] {, }]
puts "Model        $::env(MODEL_LIB) ($library_name)"
puts "Block        $::env(MODEL_PORTS), corner $corner"
puts "Budgets      from the mean clock arrival at the registers: $mean_line"
puts "Tolerance    $tolerance_ps ps on every item"
puts ""
puts [format "%-7s %-20s %10s %10s %10s  %s" Item Port Block_ps Model_ps Diff_ps Verdict]

set items 0
set failed {}
set worst_item ""
set worst_difference 0.0
proc compare {item name block model} {
    global items failed worst_item worst_difference tolerance_ps
    incr items
    if {$model eq ""} {
        puts [format "%-7s %-20s %10.2f %10s %10s  FAIL no arc in the model" $item $name $block - -]
        lappend failed "$item $name"
        return
    }
    set difference [expr {$model - $block}]
    set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "FAIL"}]
    puts [format "%-7s %-20s %10.2f %10.2f %+10.2f  %s" $item $name $block $model $difference $verdict]
    if {$verdict eq "FAIL"} {
        lappend failed "$item $name"
    }
    if {abs($difference) >= abs($worst_difference)} {
        set worst_difference $difference
        set worst_item "$item $name"
    }
}

set excluded {}
foreach fields $timed {
    lassign $fields direction name clock late early setup setup_kind hold hold_kind
    if {$direction eq "input"} {
        set port [get_ports $name]
        foreach {item slack kind side} [list setup $setup $setup_kind max hold $hold $hold_kind min] {
            if {$slack eq "-"} {
                continue
            }
            # A set_max_delay bound that ignores clock latency has no arc of its own
            if {$kind eq "bound"} {
                lappend excluded "$item $name"
                continue
            }
            compare $item $name $slack [worst_slack $port $side]
        }
    } else {
        set block [expr {$carried eq "max" ? $late : $early}]
        compare [expr {$carried eq "max" ? "c2q_max" : "c2q_min"}] $name $block [arrival $name $carried]
    }
}

puts ""
if {[llength $untimed] > 0} {
    puts "Untimed in the block at this corner, so not compared: [join $untimed {, }]"
}
if {[llength $excluded] > 0} {
    puts "Path delay bounds without an arc of their own, not compared: [join $excluded {, }]"
}
if {[llength $failed] > 0} {
    puts [format "TIMING MODEL FAIL %s: %d of %d items beyond %.1f ps, such as %s" \
        $corner [llength $failed] $items $tolerance_ps [join [lrange $failed 0 4] {, }]]
    exit 1
}
puts [format "TIMING MODEL PASS %s: %d items within %.1f ps, largest %+.2f ps (%s)" \
    $corner $items $tolerance_ps $worst_difference $worst_item]
exit 0
