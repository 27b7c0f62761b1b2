# ==============================================================================
# ivory_sch.toml  Sign-off configuration of the ivory_sch block
# ==============================================================================

include = "signoff/ivory_sch.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ivory_sch.synth.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Own behavioural model, since the shipped one ORs writes and has other port names
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
