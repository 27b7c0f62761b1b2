# ==============================================================================
# shift.sdc  Scan shift constraints of ivory_sch
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode sets test_mode, which selects the reset inputs in place of the
# synchronizers. The scan enable is timed as an input below.
set_case_analysis 1 [get_ports test_mode]

# Both reset inputs are held released through shift and capture, and no
# pattern drives them. With test_mode set the domain resets follow these
# inputs, so the synchronizer flops, which are on no chain, cannot reset a
# domain during capture.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_max_transition 120 [current_design]

set enq_inputs     [get_ports -filter "direction == input"  enq_*]
set enq_outputs    [get_ports -filter "direction == output" enq_*]
set grant_inputs   [get_ports -filter "direction == input"  grant_*]
set grant_outputs  [get_ports -filter "direction == output" grant_*]
set reg_inputs     [get_ports -filter "direction == input"  reg_*]
set reg_outputs    [get_ports -filter "direction == output" reg_*]
set scan_core_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_reg_in    [get_ports {scan_in[8]}]
set scan_reg_out   [get_ports {scan_out[8]}]
set scan_enable    [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Every load is set before the first clock arrival is measured below, since
# a load set after a timing update is not seen until parasitics are read again.
set_load 2 $enq_outputs
set_load 4 $grant_outputs
set_load 3 $reg_outputs
set_load 3 [concat $scan_core_out $scan_reg_out]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# Derates come ahead of the port budgets, because the mean clock arrival that
# the budgets count from is measured with them.
source constraints/derates.tcl

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set reg_reference  [at_mean_arrival clk_reg]

# Enqueue port, west edge
# The functional ports keep their functional budgets in this mode.
set_input_delay  {*}$core_reference -max 500 $enq_inputs
set_input_delay  {*}$core_reference -min 0   $enq_inputs
set_output_delay {*}$core_reference -max 500 $enq_outputs
set_output_delay {*}$core_reference -min 0   $enq_outputs

# Grant port, east edge
set_input_delay  {*}$core_reference -max 625 $grant_inputs
set_input_delay  {*}$core_reference -min 0   $grant_inputs
set_output_delay {*}$core_reference -max 625 $grant_outputs
set_output_delay {*}$core_reference -min 0   $grant_outputs

# Register port, north edge
set_input_delay  {*}$reg_reference  -max 4000 $reg_inputs
set_input_delay  {*}$reg_reference  -min 0    $reg_inputs
set_output_delay {*}$reg_reference  -max 4000 $reg_outputs
set_output_delay {*}$reg_reference  -min 0    $reg_outputs

# Scan ports, south edge
# Chains 0 to 7 run on clk_core and chain 8 on clk_reg. The enable reaches
# flops and clock gates of both clocks, so it is timed against each.
set_input_delay  {*}$core_reference -max 3000 $scan_core_in
set_input_delay  {*}$core_reference -min 0    $scan_core_in
set_output_delay {*}$core_reference -max 3000 $scan_core_out
set_output_delay {*}$core_reference -min 0    $scan_core_out
set_input_delay  {*}$reg_reference  -max 3000 $scan_reg_in
set_input_delay  {*}$reg_reference  -min 0    $scan_reg_in
set_output_delay {*}$reg_reference  -max 3000 $scan_reg_out
set_output_delay {*}$reg_reference  -min 0    $scan_reg_out
set_input_delay  {*}$core_reference -max 3000 $scan_enable
set_input_delay  {*}$core_reference -min 0    $scan_enable
set_input_delay  {*}$reg_reference  -max 3000 $scan_enable -add_delay
set_input_delay  {*}$reg_reference  -min 0    $scan_enable -add_delay

# ------------------------------------------------------------------------------
# Register crossings
# ------------------------------------------------------------------------------

# Register pins of one clock inside the named units, found by instance path
# so that the query holds in the flat netlist
proc unit_register_pins {clock kind units} {
    set pins {}
    foreach pin [all_registers -clock $clock $kind] {
        set name [get_full_name $pin]
        foreach unit $units {
            if {[regexp [format {(^|[/.\\])%s[/.\\]} $unit] $name]} {
                lappend pins $pin
                break
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no $clock register found in $units"
    }
    return $pins
}

set reg_launch   [unit_register_pins clk_reg  -clock_pins {u_reg_bridge u_reg_reset}]
set reg_capture  [unit_register_pins clk_reg  -data_pins  {u_reg_bridge}]
set core_launch  [unit_register_pins clk_core -clock_pins {u_reg_block}]
set core_capture [unit_register_pins clk_core -data_pins  {u_reg_block}]

# The request flag and the reset state of the register domain enter two-flop
# synchronizers in reg_block, and the held address and data are copied only
# under the synchronized flag. Bound them to one core period so that the words
# settle before the flag is seen. No hold check applies between the two clocks.
set_max_delay 1250 -ignore_clock_latency -from $reg_launch -to $core_capture
set_false_path -hold -from $reg_launch -to $core_capture

# The acknowledge flag enters a two-flop synchronizer in reg_bridge, and the
# held read data is sampled only under the synchronized acknowledge. The same
# bound applies, for the same reason.
set_max_delay 1250 -ignore_clock_latency -from $core_launch -to $reg_capture
set_false_path -hold -from $core_launch -to $reg_capture
