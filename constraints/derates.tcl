# ==============================================================================
# derates.tcl  Long-life timing derates by corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# Sign-off names the corner of its session. A flow session sets ::ivory_corner,
# and one that loads several corners keeps the slow corner's derates, which are
# the most pessimistic for setup and for hold alike.
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set derate_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    set derate_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::ivory_corner]} {
    set derate_corner $::ivory_corner
} else {
    set derate_corner slow
}

switch -regexp -- [string tolower $derate_corner] {
    {^(slow|ss|wc)}    { set derate_corner slow }
    {^(typical|tt|tc)} { set derate_corner typical }
    {^(fast|ff|bc)}    { set derate_corner fast }
    default            { error "derates.tcl: unknown corner '$derate_corner'" }
}

# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

if {$derate_corner eq "slow"} {
    # 5% OCV and 6% end of life on late cell delays, data and clock
    set cell_late   1.11
    # 10% for the typical-only SRAM view and 6% end of life
    set sram_late   1.16
} else {
    # 5% OCV on late cell delays, data and clock
    set cell_late   1.05
    # 10% for the typical-only SRAM view
    set sram_late   1.10
}

# 5% OCV on early data cell delays
set cell_early      0.95
# 5% OCV and 3% hold derate on early clock cell delays
set clock_early     0.92
# 5% OCV on wires both ways
set net_late        1.05
set net_early       0.95
# 10% for the typical-only SRAM view
set sram_early      0.90

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -late  -cell_delay -data  $cell_late
set_timing_derate -late  -cell_delay -clock $cell_late
set_timing_derate -early -cell_delay -data  $cell_early
set_timing_derate -early -cell_delay -clock $clock_early

set_timing_derate -late  -net_delay         $net_late
set_timing_derate -early -net_delay         $net_early

# The tenant SRAM has only a typical Liberty view, so its own arcs carry the
# wider derate at every corner.
set sram_cells [get_lib_cells */fakeregfile_128x64]
if {[llength $sram_cells] == 0} {
    error "derates.tcl: fakeregfile_128x64 is not loaded"
}
set_timing_derate -late  -cell_delay $sram_late  $sram_cells
set_timing_derate -early -cell_delay $sram_early $sram_cells
