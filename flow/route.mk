# ==============================================================================
# route.mk  Routing, finishing and GDS stages
# ==============================================================================

.PHONY: route gds

# Stage, script, previous database
ROUTE_STAGES = 5_1_grt:global_route:$(PNR_DIR)/4_cts.odb \
               5_2_route:detail_route:$(PNR_DIR)/5_1_grt.odb \
               5_3_eco:eco:$(PNR_DIR)/5_2_route.odb \
               6_final:finish:$(PNR_DIR)/5_3_eco.odb

EXTRA_5_1_grt = scripts/clock_network.tcl flow/trunk_guides.tcl flow/legalize.tcl
EXTRA_5_3_eco = flow/legalize.tcl flow/extract.tcl scripts/clock_network.tcl flow/trunk_guides.tcl flow/clock_slew.tcl \
                flow/eco_run.sh flow/eco_reroute.tcl

# The repair stage routes a pass in a session of its own where its route
# stops on a pin without access point (flow/eco.tcl, route_incremental)
STAGE_RUN_5_3_eco = sh flow/eco_run.sh

$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# The final stage writes its DEF and netlists beside the database
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.pg.v: $(PNR_DIR)/6_final.odb ;

route: $(PNR_DIR)/6_final.odb $(PNR_DIR)/route.png $(PNR_DIR)/congestion.png $(PNR_DIR)/layout.png

gds: $(PNR_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The routing heat map is only filled in a session with the graphical
# interface, which runs here on an offscreen display. That session exits
# with 0 even after an error, so the map's presence is the result.
$(PNR_DIR)/reports/5_1_grt.congestion.csv: $(PNR_DIR)/5_1_grt.odb flow/congestion_map.tcl
	@mkdir -p $(PNR_DIR)/logs
	@rm -f $@
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 1 flow/congestion_map.tcl \
	    > $(PNR_DIR)/logs/5_1_grt.congestion.log 2>&1
	@test -s $@ || { tail -n 5 $(PNR_DIR)/logs/5_1_grt.congestion.log; echo "pnr: no congestion map"; exit 1; }

$(PNR_DIR)/congestion.png: $(PNR_DIR)/reports/5_1_grt.congestion.csv flow/congestion_image.py
	$(KLAYOUT_PYTHON) flow/congestion_image.py $< $@

$(PNR_DIR)/route.png: $(PNR_DIR)/6_final.def flow/route_image.py
	$(KLAYOUT_PYTHON) flow/route_image.py $(PNR_DIR)/6_final.def $@

$(PNR_DIR)/layout.png: $(PNR_DIR)/6_final.def flow/layout_image.py
	$(KLAYOUT_PYTHON) flow/layout_image.py $(PNR_DIR)/6_final.def $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/stream_gds.py
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: 6_final.gds"
	@if $(KLAYOUT_PYTHON) flow/stream_gds.py $(PNR_DIR)/6_final.def $@ > $(PNR_DIR)/logs/6_gds.log 2>&1; then \
	    grep '^stream:' $(PNR_DIR)/logs/6_gds.log; \
	else \
	    tail -n 20 $(PNR_DIR)/logs/6_gds.log; \
	    echo "pnr: 6_final.gds failed, see $(PNR_DIR)/logs/6_gds.log"; \
	    exit 1; \
	fi
