# =============================================================================
# synth.tcl  Yosys mapping of pick_tree alone onto RVT cells
# =============================================================================

yosys -import

set libraries $::env(PICK_LIBS)
set out       $::env(PICK_OUT)

# Same exclusions as the block synthesis
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend dont_use -dont_use $pattern
}

set liberty {}
foreach library $libraries {
    lappend liberty -liberty $library
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

foreach library $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top pick_tree \
    -G TENANTS=$::env(PICK_TENANTS) {*}$::env(PICK_RTL)
setattr -unset init
hierarchy -check -top pick_tree

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Flattened so that ABC maps the unit in one piece, across the ffs32 ports
# that the block synthesis keeps. A failure then comes from logic depth alone.
synth -top pick_tree -flatten -noabc
chformal -remove
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
    -constr $out/abc.constr -D 1250

opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets -ports
opt_clean -purge

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

tee -q -o $out/cells.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/pick_tree.v
