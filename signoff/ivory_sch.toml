# ==============================================================================
# ivory_sch.toml  Sign-off configuration of the ivory_sch block
# ==============================================================================

include = ["signoff/ivory_sch.limits.toml", "signoff/faults.toml"]
design  = "design.json"

# Every time-out doubled: the L5 fault reruns the repair stage, which routes
# the whole block afresh when a pin has no access point (DRT-1231), and that
# took over the default 60 minutes in the clean run L of runs/clean_run.rst
patience = 2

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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The flow swaps every functional flop for its scan twin after the power grid
# and stitches the chains after global placement. Netlists are compared with
# the scan enable and test mode held low, and scan_out is tied low until the
# chains are stitched.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and chains are added by the physical flow after synthesis"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Reset inputs
# Functional mode only. Both reset inputs are held released through shift and
# capture, so they start no crossing there. With test_mode set the domain
# resets follow them, so the synchronizer flops, which are on no chain, cannot
# reset a domain during capture.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset input acts at once on the two capture stages of its own reset_sync, whose output flop gives the domain reset"

# Register request, clk_reg to clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge/req_flag*"]
reason = "request flag of the four-phase register handshake, into u_req_sync of reg_block"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge/req_write*", "u_reg_bridge/req_addr*", "u_reg_bridge/req_wdata*"]
reason = "held command, stable while the request flag is high, copied once at capture through the command clock gate that the synchronized request flag opens and that has no reset term"

# Register-domain reset state, clk_reg to clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_reset/rst_q_n*"]
reason = "clk_reg domain reset, into u_reg_reset_sync of reg_block, which abandons a pending access"

# Register acknowledge, clk_core to clk_reg
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block/ack_flag*"]
reason = "acknowledge flag of the register handshake, into u_ack_sync of reg_bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block/ack_rdata*"]
reason = "held read data, loaded only at the edge at which the acknowledge flag rises and held while it is high, a core reset included, since its clock gate has no reset term; sampled into reg_rdata only under the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Mutants that survived the draw with seed 2, caught by the testbench
# ------------------------------------------------------------------------------

# Second pick candidate kept when it is the last winner
[[fault]]
patch = "tests/cases/faults/pick_second_winner.patch"
fails = "bench:run/test=directed"

# Hold of the second pick candidate read from the wrong bank
[[fault]]
patch = "tests/cases/faults/pick_second_hold.patch"
fails = "bench:run/test=directed"

# Bitmap write of one row taken whenever its group is clocked
[[fault]]
patch = "tests/cases/faults/bitmap_stale_write.patch"
fails = "bench:run/test=review_pick"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Functional workload at the typical corner, over the stretch of sustained
# traffic that the run measures. The grid is fed at its own M9 pins, because
# the block's drop limit applies there and the chip grid adds its own share.
[power]
mode     = "func"
corner   = "TT"
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Abstract, timing models and clock summary as make views writes them, each
# committed copy refreshed by make views-update
[[rebuilt]]
committed = "views/ivory_sch.lef"
built     = "build/views/ivory_sch.lef"

[[rebuilt]]
committed = "views/ivory_sch_SS.lib"
built     = "build/views/ivory_sch_SS.lib"

[[rebuilt]]
committed = "views/ivory_sch_FF.lib"
built     = "build/views/ivory_sch_FF.lib"

[[rebuilt]]
committed = "views/clock_summary.txt"
built     = "build/views/clock_summary.txt"
