# ==============================================================================
# faults.toml  Review fixes taken out one at a time
# ==============================================================================

# ------------------------------------------------------------------------------
# RTL, caught by the testbench
# ------------------------------------------------------------------------------

# O1 winner mask in P1
[[fault]]
patch = "tests/cases/faults/o1_p1_winner_mask.patch"
fails = "bench:run/test=review_pick"

# O2 surplus visit allowance
[[fault]]
patch = "tests/cases/faults/o2_surplus_visit.patch"
fails = "bench:run/test=review_share"

# O3 field write merge
[[fault]]
patch = "tests/cases/faults/o3_field_write_merge.patch"
fails = "bench:run/test=review_share"

# O4 grant queue depth
[[fault]]
patch = "tests/cases/faults/o4_queue_depth.patch"
fails = "bench:run/test=workload"

# O5 backlog saturation
[[fault]]
patch = "tests/cases/faults/o5_backlog_saturation.patch"
fails = "bench:run/test=limits"

# L1 reset through clock gates
[[fault]]
patch = "tests/cases/faults/l1_gate_reset.patch"
fails = "bench:run/test=reset_core"

# L2 register reset alone
[[fault]]
patch = "tests/cases/faults/l2_register_reset.patch"
fails = "bench:run/test=reset_reg"

# L3 reset capture and port gating
[[fault]]
patch = "tests/cases/faults/l3_reset_capture.patch"
fails = "bench:run/test=reset_core"

# L4 bank arbitration order
[[fault]]
patch = "tests/cases/faults/l4_sweep_turn.patch"
fails = "bench:run/test=latency"

# R1 bank hold
[[fault]]
patch = "tests/cases/faults/r1_bank_hold.patch"
fails = "bench:run/test=review_hazards"

# R2 reset output flop
[[fault]]
patch = "tests/cases/faults/r2_reset_output_flop.patch"
fails = "bench:run/test=reset_core"

# R3 zero-byte grants
[[fault]]
patch = "tests/cases/faults/r3_zero_grant.patch"
fails = "bench:run/test=review_hazards"

# ------------------------------------------------------------------------------
# RTL, caught by the four-state reset check
# ------------------------------------------------------------------------------

# L1 reset through clock gates
[[fault]]
name    = "l1_gate_reset_four_state"
patch   = "tests/cases/faults/l1_gate_reset.patch"
command = "python3 scripts/reset_xcheck/run.py --out build/checks/reset_x_fault"
says    = "XCHECK FAIL"

# ------------------------------------------------------------------------------
# Floorplan, caught by the floorplan check
# ------------------------------------------------------------------------------

# Only the floorplan stage is rerun, in about a minute. The clean copy is
# checked on the flow's own floorplan, so the flow must have built it first.

# B1 centre region width
[[fault]]
patch   = "tests/cases/faults/b1_centre_region.patch"
build   = "env PNR_DIR=build/pnr THREADS=4 openroad -exit -no_init -threads 4 flow/floorplan.tcl"
needs   = ["build/synth/ivory_sch.synth.v", "build/pnr/2_1_floorplan.def"]
command = "python3 scripts/check_floorplan.py --only regions --start-def build/pnr/2_1_floorplan.def --placed-def build/pnr/2_1_floorplan.def"
says    = "FAIL centre density"

# ------------------------------------------------------------------------------
# RTL, caught by the ingress acknowledge assertion
# ------------------------------------------------------------------------------

# Ingress acknowledge without the urgent sweep
[[fault]]
patch = "tests/cases/faults/enq_ack_sweep.patch"
fails = "bench"
