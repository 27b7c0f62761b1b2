# ==============================================================================
# extract.tcl  Wire extraction of a routed database to SPEF
# ==============================================================================

source flow/settings.tcl
source flow/platform.tcl

set_thread_count $threads
read_db $::env(EXTRACT_DB)
set tech [ord::get_db_tech]

# The extraction rules hold no via resistance, so each cut layer takes the
# platform's value per cut, given there in kilohms
set file [open $rc_tcl]
set platform_rc [read $file]
close $file
set cuts 0
foreach {line layer value} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $platform_rc] {
    [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "no via resistance in $rc_tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
