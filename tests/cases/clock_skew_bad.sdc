# ==============================================================================
# clock_skew_bad.sdc  Core clock and derates for the skew failure case
# ==============================================================================

create_clock -name clk_core -period 1250 [get_ports clk_core]
source constraints/derates.tcl
