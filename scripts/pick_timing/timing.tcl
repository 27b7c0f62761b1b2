# =============================================================================
# timing.tcl  OpenSTA setup paths of each pick stage
# =============================================================================

foreach library $::env(PICK_LIBS) {
    read_liberty $library
}
read_verilog $::env(PICK_OUT)/pick_tree.v
link_design pick_tree

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Ideal clock. The derate of the unshared clock path between regions is
# taken as uncertainty on top of the setup uncertainty.
create_clock -name clk_core -period $::env(PICK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup [expr {35 + 46}] [get_clocks clk_core]

# 5% OCV and 6% end of life
set_timing_derate -late -cell_delay 1.11

# -----------------------------------------------------------------------------
# Inputs and outputs
# -----------------------------------------------------------------------------

# Every input comes from a scan flop, 112 ps clock to QN at 5.76 fF before
# the derate, with a 97 ps QN transition at that load.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 125 -clock clk_core $data_inputs
set_input_transition 97 $data_inputs

# Every output goes to a flop setup
set_output_delay 30 -clock clk_core [all_outputs]
set_load 0.6 [all_outputs]

# -----------------------------------------------------------------------------
# Paths by stage
# -----------------------------------------------------------------------------

# Stages are told apart by the register names that synthesis keeps
set stage_cells [dict create \
    P1      [get_cells -quiet p1_*_reg] \
    P2      [get_cells -quiet pick_*_reg] \
    pointer [concat [get_cells -quiet last_winner*_reg] [get_cells -quiet -hierarchical *u_icg]]]
set start_points [dict create \
    input    $data_inputs \
    register [all_registers]]

# One line per path: slack, arrival, required, cells from the launch pin to
# the endpoint, buffers among them, start and end
proc path_line {label path_end} {
    set path   [$path_end path]
    set pins   [$path pins]
    set launch [$path start_path]
    if {$launch eq ""} {
        set start [get_full_name [lindex $pins end]]
    } else {
        set start [get_full_name [$launch pin]]
    }

    # Pins run from the endpoint back to the launch pin, then the clock
    set cells   0
    set buffers 0
    foreach pin $pins {
        if {[get_full_name $pin] eq $start} {
            break
        }
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr cells
            if {[string match BUF* [get_property [$pin instance] ref_name]]} {
                incr buffers
            }
        }
    }

    puts [format "PATH %s %.1f %.1f %.1f %d %d %s %s" $label \
        [expr {[$path_end slack] * 1e12}] \
        [expr {[$path_end data_arrival_time] * 1e12}] \
        [expr {[$path_end data_required_time] * 1e12}] \
        $cells $buffers $start [get_full_name [lindex $pins 0]]]
}

foreach stage [dict keys $stage_cells] {
    set endpoints [dict get $stage_cells $stage]
    puts "REGISTERS $stage [llength $endpoints]"
    if {[llength $endpoints] == 0} {
        continue
    }
    foreach kind [dict keys $start_points] {
        set path_ends [find_timing_paths -path_delay max -group_path_count 1 \
            -from [dict get $start_points $kind] -to $endpoints]
        if {[llength $path_ends] == 0} {
            puts "PATH $stage $kind none"
        } else {
            path_line "$stage $kind" [lindex $path_ends 0]
        }
    }
}

set worst [find_timing_paths -path_delay max -group_path_count 1]
if {[llength $worst] == 0} {
    puts "NO PATHS"
} else {
    path_line "worst any" [lindex $worst 0]
}
puts "TIMING END"
