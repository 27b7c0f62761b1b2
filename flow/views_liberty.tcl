# ==============================================================================
# views_liberty.tcl  Derated timing model of the block at one corner
# ==============================================================================

source flow/platform.tcl

set corner   $::env(VIEWS_CORNER)
set db_file  $::env(VIEWS_DB)
set spef     $::env(VIEWS_SPEF)
set sdc_file $::env(VIEWS_SDC)
set output   $::env(VIEWS_LIB)
file mkdir $::env(VIEWS_WORK)
set lib_name [file rootname [file tail $output]]

# The slow view serves setup at the top and carries the latest clock to
# output, the fast view serves hold and carries the earliest
set carried [dict get {SS late TT late FF early} $corner]

# ------------------------------------------------------------------------------
# Session at one corner
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $db_file
read_spef $spef
set ::ivory_corner $corner
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set clock_ports {}
set port_clock [dict create]
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_ports [get_full_name $pin]
        dict set port_clock [get_full_name $pin] [get_name $clock]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# ------------------------------------------------------------------------------
# Model as the tool writes it
# ------------------------------------------------------------------------------

# write_timing_model sets every timing derate aside while it works, so its
# arcs are underated. The arcs are measured again below with and without the
# derates: the underated measure must reproduce the tool's values, and the
# derated one replaces them.
set raw_file $::env(VIEWS_WORK)/$lib_name.raw.lib
write_timing_model -library_name $lib_name -cell_name ivory_sch $raw_file

# ------------------------------------------------------------------------------
# Arc measures
# ------------------------------------------------------------------------------

# Setup and hold margins of each data input against each clock, as the tool
# defines them: data arrival less capture clock latency plus the check for
# setup, and the reverse for hold, the largest over every path end, with the
# input launched at time 0 by a clock of period 0
proc input_margins {inputs} {
    create_clock -name views_input -period 0 -waveform {0 0}
    set_input_delay 0 -clock views_input $inputs
    set margins [dict create]
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                              -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end target_clk_edge] eq "NULL"} {
                        continue
                    }
                    set clock [get_name [$end target_clk]]
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [expr {($side eq "max" ? $arrival - $latency : $latency - $arrival) + [$end margin]}]
                    set key [list $name $rf $side $clock]
                    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                        dict set margins $key $margin
                    }
                }
            }
        }
    }
    delete_clock [get_clocks views_input]
    return $margins
}

# Latest and earliest arrival at each output of paths launched by a clock
# edge, less the edge time
proc output_arrivals {clocks} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach side {max min} {
            foreach rf {rise fall} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || $clock ni $clocks} {
                        continue
                    }
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                    set key [list $name $rf $side $clock]
                    if {![dict exists $arrivals $key]} {
                        dict set arrivals $key $time
                    } elseif {$side eq "max"} {
                        dict set arrivals $key [expr {max([dict get $arrivals $key], $time)}]
                    } else {
                        dict set arrivals $key [expr {min([dict get $arrivals $key], $time)}]
                    }
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

# Earliest and latest clock latency at the sinks, from the timer's report
proc clock_latencies {clocks} {
    set latencies [dict create]
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 5
        set text [sta::redirect_string_end]
        foreach rf {rise fall} {
            set pattern [format {%s -> %s\n.*?\n\s*(\S+)\s+(\S+) latency\n} $rf $rf]
            if {![regexp $pattern $text -> early late]} {
                error "no $rf latency of $clock in report_clock_latency"
            }
            dict set latencies [list $clock $rf min] [expr {$early * 1e-12}]
            dict set latencies [list $clock $rf max] [expr {$late * 1e-12}]
        }
    }
    return $latencies
}

proc measure {inputs clocks} {
    set arrivals [output_arrivals $clocks]
    set latencies [clock_latencies $clocks]
    return [list [input_margins $inputs] $arrivals $latencies]
}

set clock_names [lmap clock [all_clocks] { get_name $clock }]

unset_timing_derate
lassign [measure $data_inputs $clock_names] margins_raw arrivals_raw latencies_raw

source constraints/derates.tcl
lassign [measure $data_inputs $clock_names] margins_derated arrivals_derated latencies_derated
set means [lmap clock $clock_names { format "%s %.1f ps" $clock [mean_clock_arrival $clock] }]

# ------------------------------------------------------------------------------
# SRAM on port paths
# ------------------------------------------------------------------------------

# Port paths reach their first register or start at their last one, so an
# SRAM pin among those ends would put SRAM arcs into the model's arcs
set sram_names [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] { get_full_name $cell }]
set port_ends [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]]
set sram_port_paths 0
foreach pin $port_ends {
    set name [get_full_name $pin]
    foreach sram $sram_names {
        if {[string first "$sram/" $name] == 0} {
            incr sram_port_paths
        }
    }
}

# ------------------------------------------------------------------------------
# Derated model
# ------------------------------------------------------------------------------

proc ps {seconds} {
    return [format %.5f [expr {$seconds * 1e12}]]
}

proc lookup {values key} {
    if {![dict exists $values $key]} {
        error "no measure for $key"
    }
    return [dict get $values $key]
}

# Linear value of a table at a load below, between or beyond its points
proc at_load {loads values load} {
    set index 1
    while {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {
        incr index
    }
    set x0 [lindex $loads [expr {$index - 1}]]
    set x1 [lindex $loads $index]
    set y0 [lindex $values [expr {$index - 1}]]
    set y1 [lindex $values $index]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Values of the raw model must match the underated measures to this
set match_ps 0.01

set file [open $raw_file]
set lines [split [read $file] \n]
close $file

set carried_side [expr {$carried eq "late" ? "max" : "min"}]
set drive_derate [expr {$carried eq "late" ? $cell_late : $cell_early}]
set pin ""
set capacitance 0.0
set related ""
set type ""
set sense ""
set table ""
set loads {}
set replaced 0
set worst_match 0.0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
        set sense ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set sense ""
    } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
        set loads [split [string map {" " ""} $axis] ,]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
        set values [split [string map {" " ""} $numbers] ,]
        set rf [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
        switch -- $type {
            setup_rising - hold_rising {
                set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                set key [list $pin $rf $side $related]
                set worst_match [expr {max($worst_match, abs($values - [ps [lookup $margins_raw $key]]))}]
                set line "$head[ps [lookup $margins_derated $key]]$tail"
                incr replaced
            }
            min_clock_tree_path - max_clock_tree_path {
                set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
                if {$sense ne "positive_unate"} {
                    error "clock tree path of $pin is $sense"
                }
                set key [list [dict get $port_clock $pin] $rf $side]
                set worst_match [expr {max($worst_match, abs($values - [ps [lookup $latencies_raw $key]]))}]
                set line "$head[ps [lookup $latencies_derated $key]]$tail"
                incr replaced
            }
            rising_edge {
                if {$table in {cell_rise cell_fall}} {
                    set raw [ps [lookup $arrivals_raw [list $pin $rf max $related]]]
                    set derated [ps [lookup $arrivals_derated [list $pin $rf $carried_side $related]]]
                    set worst_match [expr {max($worst_match, abs([at_load $loads $values $capacitance] - $raw))}]
                    set line "$head[join [lmap value $values {
                        format %.5f [expr {$derated + $drive_derate * ($value - $raw)}]
                    }] {,}]$tail"
                    incr replaced
                }
            }
            default {
                error "arc type $type of $pin is not handled"
            }
        }
    }
    lappend result $line
}
if {$worst_match > $match_ps} {
    error [format "the underated measures differ from write_timing_model by up to %.3f ps" $worst_match]
}

# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------

set conditions [dict create]
foreach line $lines {
    if {[regexp {^\s*nom_(voltage|temperature)\s*: (\S+);} $line -> name value]} {
        dict set conditions $name $value
    }
}

set sram_views [glob -nocomplain $lib_dir/fakeregfile_128x64*.lib]
set file [open [lindex $macro_libs 0]]
set sram_text [read $file]
close $file
if {[llength $sram_views] != 1 || ![regexp {operating_conditions\((\S+)\)} $sram_text -> sram_conditions]
        || ![regexp {nom_voltage : (\S+);} $sram_text -> sram_voltage]
        || ![regexp {nom_temperature : (\S+);} $sram_text -> sram_temperature]} {
    error "the SRAM Liberty is not the single typical view that this header describes"
}
if {$sram_port_paths == 0} {
    set sram_paths [list \
        " * No port path starts or ends at an SRAM pin, so no arc here contains an" \
        " * SRAM arc, but the SRAM clock pins load the clock tree with the typical" \
        " * view's pin capacitance."]
} else {
    set sram_paths [list \
        " * $sram_port_paths SRAM pins start or end port paths, so the arcs of those" \
        " * ports contain SRAM arcs. The SRAM clock pins also load the clock tree with" \
        " * the typical view's pin capacitance."]
}

set late_name [expr {$corner eq "SS" ? "5% OCV and 6% end of life" : "5% OCV"}]
set arrival   [expr {$carried eq "late" ? "latest" : "earliest"}]
set serves    [expr {$carried eq "late" ? "setup" : "hold"}]
set header [list \
    "/*" \
    " * $lib_name.lib  Timing model of ivory_sch at the $corner corner" \
    " *" \
    " * Generated by flow/views_liberty.tcl from the routed database" \
    " * ([file tail $db_file]), its extracted wires ([file tail $spef]) and the" \
    " * functional constraints without set_driving_cell, port budgets or loads" \
    " * ([file tail $sdc_file]), in a session with only the $corner libraries loaded" \
    " * ([dict get $conditions voltage] V, [dict get $conditions temperature] C)." \
    " *" \
    " * write_timing_model leaves the timing derates out, so every delay and check" \
    " * value below was measured again with the derates of constraints/derates.tcl:" \
    " *   late cell delay, data and clock  [format %.2f $cell_late]  ($late_name)" \
    " *   early cell delay, data           [format %.2f $cell_early]  (5% OCV)" \
    " *   early cell delay, clock          [format %.2f $clock_early]  (5% OCV and 3% hold derate)" \
    " *   net delay, late and early        [format %.2f $net_late] and [format %.2f $net_early]" \
    " *   SRAM cell delay, late and early  [format %.2f $sram_late] and [format %.2f $sram_early]" \
    " * Setup checks count late data against the early clock, hold checks early" \
    " * data against the late clock. Clock-to-output arcs carry the $arrival" \
    " * arrival, so this view serves $serves at the top. Every arc includes the" \
    " * block's clock insertion from its clock pin. Shift mode is not modelled." \
    " *" \
    " * The block's SDC counts its port budgets from the mean clock arrival at its" \
    " * registers, [join $means { and }] at this corner. A top" \
    " * that times these pins from the clock pins adds that arrival to a budget." \
    " *" \
    " * SRAM: fakeregfile_128x64 has a single, typical Liberty view" \
    " * ($sram_conditions, $sram_voltage V, $sram_temperature C) whose delay and check tables hold" \
    " * one value each. It is read unchanged at every corner and widened by its" \
    " * own derates, so its arcs are estimates." \
    {*}$sram_paths \
    " */" ]

set result [lmap line $result {
    if {[regexp {^(\s*comment\s*: )"";$} $line -> head]} {
        set line "$head\"ivory_sch at $corner, derated, from flow/views_liberty.tcl\";"
    }
    set line
}]

set file [open $output w]
puts $file [join [concat $header $result] \n]
close $file
puts [format "views: %s written, %d values derated, underated measures within %.4f ps of write_timing_model" \
    $output $replaced $worst_match]
