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

# ------------------------------------------------------------------------------
# Ports beyond the specification's entries
# ------------------------------------------------------------------------------

# Clock and reset inputs are driven like every other input
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Functional ports keep their budgets in shift
[[timing.port]]
name      = "enq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "grant_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# Scan ports in functional mode, at 30% of their chain's clock period
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 3.0
