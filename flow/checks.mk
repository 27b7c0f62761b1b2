# ==============================================================================
# checks.mk  Project checks beside the sign-off command
# ==============================================================================

CHECKS_DIR     ?= build/checks
SYNTH_NETLIST  ?= build/synth/ivory_sch.synth.v
FINAL_NETLIST  ?= build/pnr/6_final.v
PLACED_DB      ?= build/pnr/3_place.odb
FINAL_DB       ?= build/pnr/6_final.odb
ROUTED_GRT_DB  ?= build/pnr/5_1_grt.odb
ROUTED_DB      ?= build/pnr/5_2_route.odb
SCAN_CHAINS    ?= build/pnr/scan_chains.txt
CHECK_THREADS  ?= 4

OPENROAD_CHECK  = openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit
EXPECT_FAIL     = sh scripts/expect_fail.sh

.PHONY: checks checks-bad checks-bad-flow
.PHONY: check-reset-x check-reset-x-synth check-reset-x-final check-reset-x-bad
.PHONY: check-slvt check-slvt-bad
.PHONY: check-clock-skew check-clock-skew-bad check-clock-skew-tight check-clock-skew-unbuilt
.PHONY: check-clock-skew-names
.PHONY: check-clock-transition check-clock-transition-bad check-clock-transition-unlimited
.PHONY: check-clock-transition-tight
.PHONY: check-clock-layers check-clock-layers-bad check-clock-layers-unrouted
.PHONY: check-clock-guides check-clock-guides-unrouted
.PHONY: check-scan-flush check-scan-flush-bad check-scan-flush-damaged
.PHONY: check-pick-timing check-pick-timing-bad
.PHONY: check-tied-gates-synth check-tied-gates-final check-tied-gates-bad
.PHONY: check-proofs check-proofs-bad

# Checks of the finished design
checks: check-reset-x check-reset-x-synth check-reset-x-final check-slvt \
        check-clock-skew check-clock-transition check-clock-layers check-clock-guides \
        check-scan-flush check-pick-timing check-tied-gates-synth check-tied-gates-final \
        check-proofs

# Failure cases that need only the checkout
checks-bad: check-reset-x-bad check-slvt-bad check-clock-skew-bad \
            check-clock-transition-bad check-clock-transition-unlimited \
            check-clock-layers-bad check-scan-flush-bad check-pick-timing-bad \
            check-tied-gates-bad check-proofs-bad

# Failure cases on the flow's own databases and netlist
checks-bad-flow: check-clock-skew-tight check-clock-skew-unbuilt check-clock-skew-names \
                 check-clock-transition-tight \
                 check-clock-layers-unrouted check-clock-guides-unrouted \
                 check-scan-flush-damaged

# ------------------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------------------

check-reset-x:
	python3 scripts/reset_xcheck/run.py --out $(CHECKS_DIR)/reset_x

check-reset-x-synth:
	python3 scripts/reset_xcheck/run.py --netlist $(SYNTH_NETLIST) --out $(CHECKS_DIR)/reset_x_synth

check-reset-x-final:
	python3 scripts/reset_xcheck/run.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/reset_x_final

check-reset-x-bad:
	$(EXPECT_FAIL) 1 'X on enq_ready' \
	  python3 scripts/reset_xcheck/run.py --design tests/cases/reset_x_bad.sv --out $(CHECKS_DIR)/reset_x_bad

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt:
	python3 scripts/slvt_share.py $(FINAL_DB)

check-slvt-bad:
	$(EXPECT_FAIL) 1 'SLVT FAIL share 40.0%' python3 scripts/slvt_share.py tests/cases/slvt_bad.v

# ------------------------------------------------------------------------------
# Clock skew and insertion
# ------------------------------------------------------------------------------

check-clock-skew:
	mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(FINAL_DB) CLOCK_REPORT=$(CHECKS_DIR)/clock_sinks.txt $(OPENROAD_CHECK) scripts/clock_skew.tcl

check-clock-skew-bad:
	$(EXPECT_FAIL) 1 '^CLOCK SKEW FAIL .* ps over ' env CLOCK_DB=tests/cases/clock_skew_bad.def \
	  CLOCK_SDC=tests/cases/clock_skew_bad.sdc $(OPENROAD_CHECK) scripts/clock_skew.tcl

# Limits of 1 ps must fail on any real tree
check-clock-skew-tight:
	$(EXPECT_FAIL) 1 '^CLOCK SKEW FAIL .* ps over ' env CLOCK_DB=$(FINAL_DB) SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=1 \
	  $(OPENROAD_CHECK) scripts/clock_skew.tcl

check-clock-skew-unbuilt:
	$(EXPECT_FAIL) 2 'clock tree not built' env CLOCK_DB=$(PLACED_DB) $(OPENROAD_CHECK) scripts/clock_skew.tcl

# The routed stage's database still has nets named after instances, which
# the SPEF reader cannot place; the repair stage renames them
check-clock-skew-names:
	$(EXPECT_FAIL) 2 'warnings reading the extracted wires back' env CLOCK_DB=$(ROUTED_DB) \
	  $(OPENROAD_CHECK) scripts/clock_skew.tcl

# ------------------------------------------------------------------------------
# Clock transition
# ------------------------------------------------------------------------------

# One run for each mode and corner, each with its own extraction and report
CLOCK_TRANSITION_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,check-clock-transition-$(mode)_$(corner)))

.PHONY: $(CLOCK_TRANSITION_RUNS)

check-clock-transition: $(CLOCK_TRANSITION_RUNS)

$(CLOCK_TRANSITION_RUNS): check-clock-transition-%:
	mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(FINAL_DB) CLOCK_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_REPORT=$(CHECKS_DIR)/clock_transition_$*.txt $(OPENROAD_CHECK) scripts/clock_transition.tcl

check-clock-transition-bad:
	$(EXPECT_FAIL) 1 '^CLOCK TRANSITION FAIL 13 of 20 clock pins over 60.0 ps' env \
	  CLOCK_DB=tests/cases/clock_transition_bad.def CLOCK_SDC=tests/cases/clock_transition_bad.sdc \
	  $(OPENROAD_CHECK) scripts/clock_transition.tcl

# The skew case's constraints set no transition limit, which must stop the check
check-clock-transition-unlimited:
	$(EXPECT_FAIL) 2 'no transition limit on the clock paths of clk_core' env \
	  CLOCK_DB=tests/cases/clock_transition_bad.def CLOCK_SDC=tests/cases/clock_skew_bad.sdc \
	  $(OPENROAD_CHECK) scripts/clock_transition.tcl

# A limit of 1 ps must fail on any real tree
check-clock-transition-tight:
	$(EXPECT_FAIL) 1 '^CLOCK TRANSITION FAIL [0-9]* of [0-9]* clock pins over 1.0 ps' env CLOCK_DB=$(FINAL_DB) \
	  CLOCK_TRANSITION_LIMIT_PS=1 $(OPENROAD_CHECK) scripts/clock_transition.tcl

# ------------------------------------------------------------------------------
# Clock trunk layers
# ------------------------------------------------------------------------------

check-clock-layers:
	mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(FINAL_DB) CLOCK_REPORT=$(CHECKS_DIR)/clock_layers.txt $(OPENROAD_CHECK) scripts/clock_layers.tcl

check-clock-layers-bad:
	$(EXPECT_FAIL) 1 'CLOCK LAYERS FAIL 1 of 2' env CLOCK_DB=tests/cases/clock_layers_bad.def CLOCK_PORTS=clk_core \
	  $(OPENROAD_CHECK) scripts/clock_layers.tcl
	$(EXPECT_FAIL) 1 'CLOCK LAYERS FAIL 1 of 3' env CLOCK_DB=tests/cases/clock_layers_reg_bad.def \
	  $(OPENROAD_CHECK) scripts/clock_layers.tcl

check-clock-layers-unrouted:
	$(EXPECT_FAIL) 2 'have no routing' env CLOCK_DB=$(PLACED_DB) $(OPENROAD_CHECK) scripts/clock_layers.tcl

# The same rule on the global route guides that the detailed router follows
check-clock-guides:
	mkdir -p $(CHECKS_DIR)
	CLOCK_GUIDES=1 CLOCK_DB=$(ROUTED_GRT_DB) CLOCK_REPORT=$(CHECKS_DIR)/clock_guides.txt \
	  $(OPENROAD_CHECK) scripts/clock_layers.tcl

check-clock-guides-unrouted:
	$(EXPECT_FAIL) 2 'no route guides' env CLOCK_GUIDES=1 CLOCK_DB=$(PLACED_DB) \
	  $(OPENROAD_CHECK) scripts/clock_layers.tcl

# ------------------------------------------------------------------------------
# Scan chain flush
# ------------------------------------------------------------------------------

check-scan-flush:
	python3 scripts/scan_flush/run.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan_flush

check-scan-flush-bad:
	$(EXPECT_FAIL) 1 'SCAN FLUSH ERROR chain 2 ' python3 scripts/scan_flush/run.py --netlist tests/cases/scan_bad.v \
	  --chains tests/cases/scan_bad_chains.txt --out $(CHECKS_DIR)/scan_flush_bad

# Second and fourth flops of chain 0 swap their scan inputs in a copy
check-scan-flush-damaged:
	python3 scripts/scan_flush/swap_si.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan_flush_damaged/damaged.v
	$(EXPECT_FAIL) 1 'SCAN FLUSH ERROR chain 0 ' python3 scripts/scan_flush/run.py \
	  --netlist $(CHECKS_DIR)/scan_flush_damaged/damaged.v --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan_flush_damaged

# ------------------------------------------------------------------------------
# Pick stage timing
# ------------------------------------------------------------------------------

PICK_TIMING_DIR ?= build/pick_timing

# Timed at 1,024 tenants, the top of the allowed range, whatever TENANTS builds
check-pick-timing:
	python3 scripts/pick_timing/run.py --tenants 1024 --out $(PICK_TIMING_DIR)/rtl

# A 900 ps clock must fail, at 512 tenants to keep the run short
check-pick-timing-bad:
	$(EXPECT_FAIL) 1 'PICK TIMING FAIL worst slack' python3 scripts/pick_timing/run.py --tenants 512 \
	  --period 900 --out $(PICK_TIMING_DIR)/short_period

# ------------------------------------------------------------------------------
# Gates with tied inputs alone
# ------------------------------------------------------------------------------

# The synthesized netlist holds each scan output at 0 through a buffer until
# the chains are stitched
check-tied-gates-synth:
	python3 scripts/tied_gates.py $(SYNTH_NETLIST) --placeholder-port scan_out

check-tied-gates-final:
	python3 scripts/tied_gates.py $(FINAL_NETLIST)

check-tied-gates-bad:
	$(EXPECT_FAIL) 1 'TIED GATES FAIL 2 gates' python3 scripts/tied_gates.py tests/cases/tied_gates_bad.v

# ------------------------------------------------------------------------------
# Equivalence of the mutants that change no output
# ------------------------------------------------------------------------------

check-proofs:
	python3 tests/proofs/run.py --out $(CHECKS_DIR)/proofs

check-proofs-bad:
	$(EXPECT_FAIL) 1 'PROOF FAIL' python3 tests/proofs/run.py --only counter_gate \
	  --patch tests/cases/proofs/counter_gate_bad.patch --out $(CHECKS_DIR)/proofs_counter_gate_bad
	$(EXPECT_FAIL) 1 'PROOF FAIL' python3 tests/proofs/run.py --only init_guard \
	  --patch tests/cases/proofs/init_guard_bad.patch --out $(CHECKS_DIR)/proofs_init_guard_bad
