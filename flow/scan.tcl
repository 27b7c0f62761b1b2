# ==============================================================================
# scan.tcl  Scan flop swap ahead of placement
# ==============================================================================

source flow/session.tcl

open_stage $pnr_dir/2_5_pdn.odb

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# scan_replace fails on ASAP7, so every DFFHQN becomes the SDFH of the same
# drive and flavour by hand. SDFH keeps D, CLK and QN, and SE goes to the
# scan_en port. SI stays open until the chains are stitched after global
# placement. The reset synchronizers stay as they are, off the chains.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude [string map {\\ ""} $name]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"
if {$swapped == 0} {
    error "no flop was swapped"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The scan inputs float until the chains are stitched after global placement,
# so the constraints are checked there.
check_macros
check_supplies 2_6_scan fixed

write_stage_report 2_6_scan
save_stage 2_6_scan
write_def $pnr_dir/2_6_scan.def
