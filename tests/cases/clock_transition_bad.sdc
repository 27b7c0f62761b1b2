# ==============================================================================
# clock_transition_bad.sdc  Clocks and transition limits for the failure case
# ==============================================================================

create_clock -name clk_core -period 1250  [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
set_max_transition -clock_path 60 [all_clocks]
set_max_transition 120 [current_design]
source constraints/derates.tcl
