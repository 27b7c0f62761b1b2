# ==============================================================================
# finish.tcl  Timing, filler, final database and netlists
# ==============================================================================

source flow/session.tcl

set clock_tree_built 1
open_stage $pnr_dir/5_3_eco.odb

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Wires as the repair stage extracted them. The stage report comes ahead of
# the filler, which would count as cell area.
foreach corner {slow fast} {
    read_spef -corner $corner $pnr_dir/5_3_eco.spef
}
write_stage_report 6_final

foreach corner {slow fast} {
    use_derates $corner
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $report_dir/6_final.setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $report_dir/6_final.hold_$corner.rpt
}
use_derates slow
report_checks -path_delay max -corner slow > $report_dir/6_final.setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.drv.rpt

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Plain filler only. The decap cells carry M1 shapes that can come too close
# to the router's pin access once the wires are in place. The filler placer
# matches each gap to the threshold implant beside it, so every flavour in use
# needs its own filler.
set filler_cells {}
foreach tag $vt_tags {
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
global_connect

check_placement -verbose
check_macros
check_supplies 6_final

# ------------------------------------------------------------------------------
# Database and netlists
# ------------------------------------------------------------------------------

save_stage 6_final
write_def $pnr_dir/6_final.def

# Taps and filler have no Liberty view and no simulation model, so the
# logical netlist leaves them out. The power netlist keeps every cell.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final.pg.v
