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

# H1 held read data gated without the reset term
[[fault]]
patch = "tests/cases/faults/h1_read_data_reset_term.patch"
fails = "bench:run/test=reset_core"

# H2 register handshake kept through a core reset alone
[[fault]]
patch = "tests/cases/faults/h2_handshake_core_reset.patch"
fails = "bench:run/test=reset_core"

# H3 pick pointer after a winner at the end of its group
[[fault]]
patch = "tests/cases/faults/h3_pick_group_end.patch"
fails = "bench:run/test=pick_order"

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

# ------------------------------------------------------------------------------
# RTL, caught by the pick stage timing check
# ------------------------------------------------------------------------------

# Synthesis of pick_tree alone and OpenSTA, about two minutes on each copy

# B5 pick in two registered stages
[[fault]]
patch   = "tests/cases/faults/b5_one_stage_pick.patch"
command = "python3 scripts/pick_timing/run.py --tenants 1024 --out build/pick_timing/fault"
says    = "PICK TIMING FAIL worst slack"

# ------------------------------------------------------------------------------
# Floorplan, caught by the pair-gap bar of the floorplan check
# ------------------------------------------------------------------------------

# The floorplan, macro, pin and tap stages are rerun, in about three minutes.
# The clean copy is checked on the flow's own taps DEF, so the flow must have
# built it first.

# R4 gap within a macro pair
[[fault]]
patch   = "tests/cases/faults/r4_pair_gap.patch"
build   = "sh -c 'for stage in floorplan macros pins taps; do env PNR_DIR=build/pnr THREADS=4 openroad -exit -no_init -threads 4 flow/$stage.tcl || exit 1; done'"
needs   = ["build/synth/ivory_sch.synth.v", "build/pnr/2_4_taps.def"]
command = "python3 scripts/check_floorplan.py --only macros taps --placed-def build/pnr/2_4_taps.def --taps-def build/pnr/2_4_taps.def"
says    = "um apart, under 18.0"

# ------------------------------------------------------------------------------
# Clock trunks, caught by the clock-layer report on the route guides
# ------------------------------------------------------------------------------

# The global-route stage is rerun from the built clock tree, in about twenty
# minutes. The clean copy is checked on the flow's own global routes.

# B3 trunk layers
[[fault]]
patch   = "tests/cases/faults/b3_trunk_layers.patch"
build   = "env PNR_DIR=build/pnr THREADS=4 openroad -exit -no_init -threads 4 flow/global_route.tcl"
needs   = ["build/pnr/4_cts.odb", "build/pnr/5_1_grt.odb"]
command = "env CLOCK_GUIDES=1 CLOCK_DB=build/pnr/5_1_grt.odb openroad -no_splash -no_init -threads 4 -exit scripts/clock_layers.tcl"
says    = "trunk nets leave M6 and M7"

# ------------------------------------------------------------------------------
# Clock balance, caught by the skew check on the repaired design
# ------------------------------------------------------------------------------

# The repair stage is rerun from the routed design with its delay buffers
# taken out and one repair pass, on eight threads: its pass can hit a pin
# without access point (DRT-1231) and then routes the whole block afresh,
# which took over 60 minutes at four threads in run L. The clean copy is
# checked on the flow's own repaired design.

# L5 gated branches balanced after the tree
[[fault]]
patch   = "tests/cases/faults/l5_unbalanced_branches.patch"
build   = "env PNR_DIR=build/pnr THREADS=8 ECO_PASSES=1 openroad -exit -no_init -threads 8 flow/eco.tcl"
needs   = ["build/pnr/5_2_route.odb", "build/pnr/5_3_eco.odb"]
command = "env CLOCK_DB=build/pnr/5_3_eco.odb openroad -no_splash -no_init -threads 4 -exit scripts/clock_skew.tcl"
says    = "ps over"
