# ==============================================================================
# views.mk  Hand-off views of the finished block
# ==============================================================================

VIEWS_DIR       := build/views
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_CHECK     := $(VIEWS_DIR)/check
VIEWS_DB        := $(PNR_DIR)/6_final.odb
VIEWS_SPEF      := $(VIEWS_WORK)/ivory_sch.spef
VIEWS_CORNERS   := SS TT FF
VIEWS_MODELS    := SS FF
VIEWS_MODES     := func shift
VIEWS_COMMITTED := ivory_sch.lef ivory_sch_SS.lib ivory_sch_FF.lib clock_summary.txt

# Every session runs on one thread, so make -j4 views holds four
OPENROAD_VIEWS   = openroad -no_splash -no_init -exit -threads 1
STA_VIEWS        = sta -no_init -no_splash -exit

VIEWS = $(addprefix $(VIEWS_DIR)/, \
          ivory_sch.gds ivory_sch.v ivory_sch.pg.v ivory_sch.lef \
          $(foreach corner,$(VIEWS_CORNERS),ivory_sch_$(corner).spef) \
          $(foreach mode,$(VIEWS_MODES),ivory_sch_$(mode).sdc) \
          $(foreach corner,$(VIEWS_MODELS),ivory_sch_$(corner).lib) \
          clock_layers.txt $(foreach corner,$(VIEWS_CORNERS),clock_sinks_$(corner).txt) \
          clock_summary.txt)

.PHONY: views views-update views-check views-check-bad

views: $(VIEWS)

# The committed views in views/ are refreshed from a build with this target
views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	cp $^ views/

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/ivory_sch.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ivory_sch.v $(VIEWS_DIR)/ivory_sch.pg.v $(VIEWS_DIR)/ivory_sch.lef &: $(VIEWS_DB) \
        flow/views_layout.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: netlists and abstract"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_VIEWS) flow/views_layout.tcl \
	    > $(VIEWS_WORK)/layout.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/layout.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/layout.log

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner carries the same
# wires, as in sign-off
$(VIEWS_SPEF): $(VIEWS_DB) flow/extract.tcl flow/settings.tcl flow/platform.tcl
	@mkdir -p $(@D)
	@echo "views: extraction"
	@THREADS=1 EXTRACT_DB=$(VIEWS_DB) EXTRACT_SPEF=$@ $(OPENROAD_VIEWS) flow/extract.tcl \
	    > $(VIEWS_WORK)/extract.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_DIR)/ivory_sch_%.spef: $(VIEWS_SPEF)
	ln -f $< $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/ivory_sch_%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_SPEF) flow/views_constraints.tcl \
        flow/platform.tcl constraints/derates.tcl
	@echo "views: $* constraints"
	@VIEWS_MODE=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC_OUT=$@ \
	    $(OPENROAD_VIEWS) flow/views_constraints.tcl > $(VIEWS_WORK)/constraints_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/constraints_$*.log; exit 1; }

# write_timing_model sets port budgets and loads aside, and counts a driving
# cell on the clock port into every arc, so the model is written without them
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc flow/views_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_sdc.py $< $@ --reason "for the timing model" \
	    --drop set_driving_cell --drop set_load --drop set_input_delay --drop set_output_delay

# The model check times the block with the same ideal port drive as the model
$(VIEWS_WORK)/func_check.sdc: constraints/func.sdc flow/views_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_sdc.py $< $@ --reason "for the timing model check" --drop set_driving_cell

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# One session a corner, since with several corners loaded the fast model
# would get the slow clock-to-output times
$(VIEWS_DIR)/ivory_sch_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_WORK)/func_model.sdc \
        flow/views_liberty.tcl flow/platform.tcl constraints/derates.tcl
	@echo "views: $* timing model"
	@VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	    VIEWS_LIB=$@ VIEWS_WORK=$(VIEWS_WORK) $(OPENROAD_VIEWS) flow/views_liberty.tcl \
	    > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/liberty_$*.log

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------

# The trunk-layer rule is still open on the pending list, so its FAIL verdict
# goes into the report and the summary. Only a run that cannot judge stops.
$(VIEWS_DIR)/clock_layers.txt: $(VIEWS_DB) scripts/clock_layers.tcl scripts/clock_network.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: clock trunk layers"
	@CLOCK_DB=$(VIEWS_DB) CLOCK_REPORT=$@ $(OPENROAD_VIEWS) scripts/clock_layers.tcl \
	    > $(VIEWS_WORK)/clock_layers.log 2>&1; \
	grep -E '^CLOCK LAYERS (PASS|FAIL [0-9])' $(VIEWS_WORK)/clock_layers.log \
	    || { tail -n 20 $(VIEWS_WORK)/clock_layers.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/clock_sinks_%.txt: $(VIEWS_DB) $(VIEWS_SPEF) scripts/clock_skew.tcl scripts/clock_timing.tcl \
        scripts/clock_network.tcl constraints/func.sdc constraints/derates.tcl
	@echo "views: clock skew and insertion at $*"
	@CLOCK_CORNER=$* CLOCK_SPEF=$(VIEWS_SPEF) CLOCK_DB=$(VIEWS_DB) CLOCK_REPORT=$@ \
	    $(OPENROAD_VIEWS) scripts/clock_skew.tcl > $(VIEWS_WORK)/clock_skew_$*.log 2>&1; \
	grep -E '^(Skew|Insertion) |^CLOCK SKEW' $(VIEWS_WORK)/clock_skew_$*.log; \
	grep -q '^Skew ' $(VIEWS_WORK)/clock_skew_$*.log || { tail -n 20 $(VIEWS_WORK)/clock_skew_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/clock_summary.txt: $(VIEWS_DIR)/clock_layers.txt \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/clock_sinks_$(corner).txt) flow/views_clock_summary.py
	$(PYTHON) flow/views_clock_summary.py --database $(VIEWS_DB) \
	    --layers $(VIEWS_DIR)/clock_layers.txt --layers-log $(VIEWS_WORK)/clock_layers.log \
	    $(foreach corner,$(VIEWS_CORNERS),--skew $(corner):$(VIEWS_WORK)/clock_skew_$(corner).log:$(VIEWS_DIR)/clock_sinks_$(corner).txt) \
	    --out $@

# ------------------------------------------------------------------------------
# Timing model check
# ------------------------------------------------------------------------------

$(VIEWS_CHECK)/ports_%.tsv: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_WORK)/func_check.sdc scripts/port_timing.tcl \
        flow/platform.tcl constraints/derates.tcl
	@mkdir -p $(@D)
	@echo "views: block port timing at $*"
	@PORT_CORNER=$* PORT_DB=$(VIEWS_DB) PORT_SPEF=$(VIEWS_SPEF) PORT_SDC=$(VIEWS_WORK)/func_check.sdc \
	    PORT_REPORT=$@ $(OPENROAD_VIEWS) scripts/port_timing.tcl > $(VIEWS_CHECK)/ports_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_CHECK)/ports_$*.log; exit 1; }

# Port slacks and clock-to-output times through each model against the
# block's own at the same corner
views-check: $(foreach corner,$(VIEWS_MODELS),$(VIEWS_DIR)/ivory_sch_$(corner).lib $(VIEWS_CHECK)/ports_$(corner).tsv)
	@status=0; \
	for corner in $(VIEWS_MODELS); do \
	    MODEL_LIB=$(VIEWS_DIR)/ivory_sch_$$corner.lib MODEL_PORTS=$(VIEWS_CHECK)/ports_$$corner.tsv \
	        $(STA_VIEWS) scripts/timing_model_check.tcl > $(VIEWS_CHECK)/model_check_$$corner.txt 2>&1 || status=1; \
	    cat $(VIEWS_CHECK)/model_check_$$corner.txt; \
	done; \
	exit $$status

# Two arcs shifted by 20 ps must fail the check, and a cut report must stop it
views-check-bad: $(VIEWS_DIR)/ivory_sch_SS.lib $(VIEWS_CHECK)/ports_SS.tsv tests/cases/timing_model_damage.py
	$(PYTHON) tests/cases/timing_model_damage.py $(VIEWS_DIR)/ivory_sch_SS.lib $(VIEWS_CHECK)/damaged_SS.lib
	$(EXPECT_FAIL) 1 '^TIMING MODEL FAIL SS: 2 of ' env MODEL_LIB=$(VIEWS_CHECK)/damaged_SS.lib \
	  MODEL_PORTS=$(VIEWS_CHECK)/ports_SS.tsv $(STA_VIEWS) scripts/timing_model_check.tcl
	head -n 12 $(VIEWS_CHECK)/ports_SS.tsv | sed '$$ s/\t[^\t]*$$//' > $(VIEWS_CHECK)/ports_cut.tsv
	$(EXPECT_FAIL) 2 '^TIMING MODEL FAIL cannot run' env MODEL_LIB=$(VIEWS_DIR)/ivory_sch_SS.lib \
	  MODEL_PORTS=$(VIEWS_CHECK)/ports_cut.tsv $(STA_VIEWS) scripts/timing_model_check.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The views are built with every sign-off run, and the timing models are
# checked against the block with the project's own checks
signoff: views
signoff-checks: views-check views-check-bad
