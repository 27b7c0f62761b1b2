# ==============================================================================
# Makefile  Build of the ivory_sch block
# ==============================================================================

THREADS  ?= 8
PYTHON   ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PNR_DIR  := build/pnr

export THREADS
export PNR_DIR

include flow/synth.mk

.PHONY: floorplan place cts check-floorplan check-floorplan-bad clean-pnr
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------

# Every stage restarts when the content of its inputs changes. Each stamp is
# rewritten only then, and the stage's database depends on the stamp alone.
# A stage with a STAGE_RUN_<stage> command runs that in place of its script.
OPENROAD     = openroad -exit -no_init -threads $(THREADS)
STAMP        = sh flow/stamp.sh
STAMPS       = $(PNR_DIR)/stamps
FLOW_COMMON  = flow/session.tcl flow/settings.tcl flow/platform.tcl \
               constraints/func.sdc constraints/derates.tcl

# Stage, script, previous database
STAGES = 2_1_floorplan:floorplan:$(SYNTH_NETLIST) \
         2_2_macros:macros:$(PNR_DIR)/2_1_floorplan.odb \
         2_3_pins:pins:$(PNR_DIR)/2_2_macros.odb \
         2_4_taps:taps:$(PNR_DIR)/2_3_pins.odb \
         2_5_pdn:pdn:$(PNR_DIR)/2_4_taps.odb \
         2_6_scan:scan:$(PNR_DIR)/2_5_pdn.odb \
         3_1_global:global_place:$(PNR_DIR)/2_6_scan.odb \
         3_place:place:$(PNR_DIR)/3_1_global.odb \
         4_1_tree:clock_tree:$(PNR_DIR)/3_place.odb \
         4_cts:cts:$(PNR_DIR)/4_1_tree.odb

EXTRA_3_1_global = flow/stitch.tcl
EXTRA_3_place    = flow/legalize.tcl
EXTRA_4_cts      = flow/legalize.tcl flow/trunk_split.tcl scripts/clock_network.tcl flow/clock_slew.tcl

define stage_rules
$(STAMPS)/$(1).sha: $(3) FORCE
	@$$(STAMP) $$@ $(3) flow/$(2).tcl $$(FLOW_COMMON) $$(EXTRA_$(1))

$(PNR_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	if $$(or $$(STAGE_RUN_$(1)),$$(OPENROAD) flow/$(2).tcl) > $(PNR_DIR)/logs/$(1).log 2>&1; then \
	    echo "pnr: $(1) done in $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/$(1).log; \
	else \
	    tail -n 20 $(PNR_DIR)/logs/$(1).log; \
	    echo "pnr: $(1) failed, see $(PNR_DIR)/logs/$(1).log"; \
	    exit 1; \
	fi
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

include flow/route.mk

floorplan: $(PNR_DIR)/2_5_pdn.odb

place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.png

cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.odb flow/place_image.py
	$(KLAYOUT_PYTHON) flow/place_image.py $(PNR_DIR)/3_place.def $@

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --placed-def $(PNR_DIR)/3_place.def \
	    --floorplan-def $(PNR_DIR)/2_1_floorplan.def --start-def $(PNR_DIR)/2_6_scan.def \
	    --taps-def $(PNR_DIR)/2_4_taps.def \
	    --chains $(PNR_DIR)/scan_chains.txt

# A west macro in R0 must fail the orientation check
check-floorplan-bad: check-floorplan-taps-bad
	sh scripts/expect_fail.sh 1 'is N in the west region instead of FN' \
	    $(PYTHON) scripts/check_floorplan.py --placed-def tests/cases/floorplan_bad_orient.def --only macros

# Pair-gap rows of 12 um, one without a tap, must fail the tap check, and a
# truncated copy must stop it
.PHONY: check-floorplan-taps-bad
check-floorplan-taps-bad:
	sh scripts/expect_fail.sh 1 'FAIL 1 of 6 row segments have no well tap' \
	    $(PYTHON) scripts/check_floorplan.py --taps-def tests/cases/taps_bad.def --only taps
	mkdir -p $(CHECKS_DIR)
	head -n 25 tests/cases/taps_bad.def > $(CHECKS_DIR)/taps_truncated.def
	sh scripts/expect_fail.sh 2 'taps DEF not read' \
	    $(PYTHON) scripts/check_floorplan.py --taps-def $(CHECKS_DIR)/taps_truncated.def --only taps

clean-pnr:
	rm -rf $(PNR_DIR)

FORCE:

# ------------------------------------------------------------------------------
# Project checks and continuous integration
# ------------------------------------------------------------------------------

include flow/checks.mk
include flow/views.mk

SIGNOFF_CONFIG := signoff/ivory_sch.toml
SIGNOFF_ARGS   ?=
CI_DIR         := build/ci
CI_DB          := $(PNR_DIR)/3_place.odb
CI_DEF         := $(PNR_DIR)/3_place.def

.PHONY: test test-model test-function test-flow test-checks

test: test-model test-function test-flow test-checks

# Reference model and the directed cases derived from it
test-model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) tests/gen_cases.py --check

# Bench, coverage and mutants on the RTL, beside the flow under make -j
FUNCTION_JOBS ?= 6

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(CI_DIR)/function

# Synthesis and the flow through placement, its constraints and taps, and
# every floorplan target on the legalized placement, keep-outs included
test-flow: $(CI_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DB) --out $(CI_DIR)/early
	$(PYTHON) scripts/check_floorplan.py --placed-def $(CI_DEF) \
	    --floorplan-def $(PNR_DIR)/2_1_floorplan.def --start-def $(PNR_DIR)/2_6_scan.def \
	    --taps-def $(PNR_DIR)/2_4_taps.def \
	    --chains $(PNR_DIR)/scan_chains.txt

# Each own check fails on its bad input, and the pick meets its stage budget
test-checks: checks-bad check-floorplan-bad check-pick-timing check-proofs

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-checks signoff-floorplan

# The whole flow to GDS, the sign-off command, and the project's own checks
# of the finished design with their failure cases. Every step runs, and the
# target fails at the end if any of them failed.
signoff: $(PNR_DIR)/6_final.gds $(PNR_DIR)/route.png $(PNR_DIR)/congestion.png $(PNR_DIR)/layout.png
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

signoff-checks: checks checks-bad checks-bad-flow signoff-floorplan

# Utilization, region density, keep-outs, pins, macros, taps, chains and
# routing layers on the finished design
signoff-floorplan: $(PNR_DIR)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --placed-def $(PNR_DIR)/6_final.def \
	    --floorplan-def $(PNR_DIR)/2_1_floorplan.def --start-def $(PNR_DIR)/2_6_scan.def \
	    --taps-def $(PNR_DIR)/2_4_taps.def \
	    --chains $(PNR_DIR)/scan_chains.txt
