# ==============================================================================
# place.tcl  Port buffers, repair and legalization
# ==============================================================================

source flow/session.tcl
source flow/legalize.tcl

open_stage $pnr_dir/3_1_global.odb

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Some constants reach their loads through buffers behind one tie cell, and
# a single buffer then carries a bank's constant outputs across the die.
# Repair leaves such nets alone, so the buffers are taken out here and every
# load gets a tie cell of its own beside it.
proc remove_tie_buffers {block} {
    set removed 0
    set nets {}
    foreach inst [$block getInsts] {
        if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getBTermCount] > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    $load disconnect
                    $load connect $net
                }
                odb::dbNet_destroy $output
            }
            incr removed
            lappend nets $net
            break
        }
    }
    return $removed
}

puts "tie cells: [remove_tie_buffers $block] buffers behind tie cells removed"
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis, and scan_en switches in
# shift mode, so it gets its buffer by hand
buffer_ports
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Groups of at most $size loads, split in two along the wider side of their
# spread until each group fits
proc split_loads {loads size} {
    set count  [llength $loads]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set spread {}
    foreach axis {1 2} {
        set values [lsort -integer [lmap load $loads {lindex $load $axis}]]
        lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
    }
    set axis   [expr {[lindex $spread 0] >= [lindex $spread 1] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set cut    [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [split_loads [lrange $sorted $cut end] $size]]
}

# One buffer for each group of a net's loads, placed at the group's centre
proc buffer_loads {net size cell name} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lappend loads [list $pin {*}[inst_center $inst]]
    }
    set groups [split_loads $loads $size]
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set scale [expr {double([dbu]) * [llength $group]}]
        insert_buffer -net $net -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $cell \
            -location [list [expr {$x / $scale}] [expr {$y / $scale}]] -buffer_name $name -net_name ${name}_net
    }
    puts "scan enable: [llength $groups] $cell for [llength $loads] loads of $net"
}

# The enable reaches every scan flop and clock gate, over 6,000 pins. It is
# split by location into leaves of 32 loads and two levels above them, which
# keeps every load within 100 ps of transition at the slow corner.
set port_buffer [get_cells scan_en_port_buffer*]
set scan_enable [get_full_name [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]]
buffer_loads $scan_enable 32 BUFx8_ASAP7_75t_R scan_en_leaf
buffer_loads $scan_enable 16 BUFx8_ASAP7_75t_R scan_en_branch
buffer_loads $scan_enable 4  BUFx8_ASAP7_75t_R scan_en_trunk

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

with_scan_enable {
    repair_design
}

join_regions
estimate_parasitics -placement
repair_timing -setup

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

legalize 3_place

# A second round recovers the slack that legalization costs
estimate_parasitics -placement
repair_timing -setup
legalize 3_place
optimize_mirroring

check_placement -verbose
check_macros
check_taps
check_supplies 3_place
check_constraints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_stage_report 3_place
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/3_place.setup.rpt
report_checks -path_delay max -corner slow > $report_dir/3_place.setup_path.rpt
use_derates fast
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/3_place.hold.rpt
use_derates slow

# Static drop at the slow corner's supply and the default activity, an early
# view of the grid ahead of the sign-off figure
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}

save_stage 3_place
write_def $pnr_dir/3_place.def
