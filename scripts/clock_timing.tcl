# =============================================================================
# clock_timing.tcl  Clock network timing session at one corner
# =============================================================================

# Sourced by the clock checks once the design is loaded. The check sets
# clock_nets, as {net trunk repeaters} entries of clock_network, and
# defines cannot_run.

# -----------------------------------------------------------------------------
# Corner and libraries
# -----------------------------------------------------------------------------

# The slow corner unless CLOCK_CORNER names the typical or fast one, each
# with its own derates
set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "SS"}]
if {![dict exists {SS slow TT typical FF fast} $corner]} {
    cannot_run "CLOCK_CORNER=$corner is not one of SS, TT and FF"
}
set corner_name [dict get {SS slow TT typical FF fast} $corner]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]]
# The kit also holds a later SIMPLE_RVT view at FF. The flow and sign-off
# read the release dates below at every corner.
set libraries [lsearch -all -inline -regexp $libraries {_nldm_(211120|220122|220123)\.lib}]
if {[llength $libraries] != 15} {
    cannot_run "found [llength $libraries] of the 15 $corner_name-corner libraries in $lib_dir"
}

# The kit's libraries put timing groups on some output pins
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set sdc_files [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set ::ivory_corner    $corner_name
set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {[catch {source $sdc} message]} {
        cannot_run "$sdc: $message"
    }
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Routed clock nets are extracted, globally routed ones estimated from their
# guides by layer, and placed ones estimated from placement with the
# platform's clock wire values
set routed 0
set guided 0
foreach entry $clock_nets {
    if {[[lindex $entry 0] getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {[llength [[lindex $entry 0] getGuides]] > 0} {
        set guided 1
    }
}
# CLOCK_SPEF gives wires already extracted from this database by the same
# rules, which are read the same way in place of a new extraction
set given_spef [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {$given_spef && !$routed} {
    cannot_run "CLOCK_SPEF is set but the clock nets have no wires"
}
# Any warning of the SPEF reader stops the check
proc read_spef_strict {path what} {
    utl::teeStringBegin
    read_spef $path
    set spef_log [utl::teeStringEnd]
    set spef_warnings [regexp -all -line {^\[WARNING} $spef_log]
    if {$spef_warnings > 0} {
        set first [lindex [regexp -all -inline -line {^\[WARNING.*$} $spef_log] 0]
        cannot_run "$spef_warnings warnings reading $what, such as: $first"
    }
}

if {$given_spef} {
    if {![file isfile $::env(CLOCK_SPEF)]} {
        cannot_run "no file $::env(CLOCK_SPEF)"
    }
    read_spef_strict $::env(CLOCK_SPEF) $::env(CLOCK_SPEF)
    set parasitics "extracted"
} elseif {$routed} {
    # The timer sees the extracted wires only once they are read back from
    # a SPEF. Without that it would time the clock with no wires at all.
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef_file [file tempfile spef_path clock_timing.spef]
    close $spef_file
    write_spef $spef_path
    # A net that shares its name with an instance is written in a form that
    # the reader takes for an instance pin (STA-1652), and such a net keeps
    # no wires. Any warning of the reader therefore stops the check.
    read_spef_strict $spef_path "the extracted wires back"
    file delete $spef_path
    set parasitics "extracted"
} elseif {$guided} {
    if {[catch {estimate_parasitics -global_routing} message]} {
        cannot_run "global route guides not read: $message"
    }
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::worst_slack_cmd max
