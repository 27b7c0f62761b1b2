# ==============================================================================
# synth.mk  Synthesis of ivory_sch with OpenROAD-flow-scripts
# ==============================================================================

TENANTS           ?= 512
SYNTH_CORES       ?= 4

SYNTH_DIR         := build/synth
SYNTH_NETLIST     := $(SYNTH_DIR)/ivory_sch.synth.v
SYNTH_RESULTS     := $(SYNTH_DIR)/results/asap7/ivory_sch/base
SYNTH_SETTINGS    := $(SYNTH_DIR)/settings.txt
SYNTH_STAMP       := $(SYNTH_DIR)/inputs.sha
SYNTH_SOURCES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The platform sets DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin, which leaves DFFHQN for
# every inferred flop.
SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's rule for the netlist and its SDC names both targets without
# grouping them, so under make -j it ran synthesis twice at once and one run
# read the other's half-written memory report. Its make runs serially.
SYNTH_ORFS         = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=flow/synth/config.mk \
                     WORK_HOME=$(SYNTH_DIR) \
                     NUM_CORES=$(SYNTH_CORES) \
                     TENANTS=$(TENANTS) \
                     DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
                     YOSYS_EXE=$$(command -v yosys) \
                     OPENROAD_EXE=$$(command -v openroad) \
                     OPENSTA_EXE=$$(command -v sta)

.PHONY: synth synth-settings

synth: $(SYNTH_NETLIST)

# A change of TENANTS alone must also start a new synthesis
$(SYNTH_SETTINGS): synth-settings
	@mkdir -p $(@D)
	@echo "TENANTS=$(TENANTS)" | cmp -s - $@ || echo "TENANTS=$(TENANTS)" > $@

# Synthesis restarts when the content of its inputs changes, not their dates
$(SYNTH_STAMP): $(SYNTH_SETTINGS) FORCE
	@sh flow/stamp.sh $@ design.json $(SYNTH_SOURCES) constraints/func.sdc constraints/derates.tcl \
	    flow/synth/config.mk flow/synth.mk $(SYNTH_SETTINGS)

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(FLOW_HOME)" || { echo "synth: FLOW_HOME is not set"; exit 1; }
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no RTL list in design.json"; exit 1; }
	$(SYNTH_ORFS) clean_synth
	$(SYNTH_ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
