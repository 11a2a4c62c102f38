# ============================================================================
# backend.mk  Clock tree, routing and hand-off views of both levels
# ============================================================================

.PHONY: cts-ingest grt-ingest route-ingest final-ingest

# ----------------------------------------------------------------------------
# Ingest partition
# ----------------------------------------------------------------------------

# Each stage hashes its own script and what that script sources, so an edit
# restarts the flow from the stage that changed
INGEST_TECH  := flow/common/tech.tcl flow/common/report.tcl flow/common/cts.tcl
CTS_INGEST   := flow/rdc_ingest/cts.tcl flow/common/clock_tree.tcl tools/layout.tcl $(INGEST_TECH)
GRT_INGEST   := flow/rdc_ingest/grt.tcl flow/common/route.tcl $(INGEST_TECH)
ROUTE_INGEST := flow/rdc_ingest/route.tcl flow/common/route.tcl $(INGEST_TECH)
FINAL_INGEST := flow/rdc_ingest/final.tcl flow/rdc_ingest/views.tcl flow/common/final.tcl \
                flow/common/gds_merge.py flow/common/picture.tcl $(INGEST_TECH)

# The placed design must meet its utilization and scan plan before the tree,
# since the tree and repair only add to it
cts-ingest: place-ingest
	$(PYTHON) scripts/check_floorplan.py rdc_ingest $(INGEST)/place.def
	$(call run_stage,cts-ingest,$(INGEST)/place.odb $(CTS_INGEST) $(INGEST_SDC),$(PNR_VERSION),$(INGEST)/cts.odb)

do-cts-ingest:
	$(call layout,rdc_ingest,cts)

grt-ingest: cts-ingest
	$(call run_stage,grt-ingest,$(INGEST)/cts.odb $(GRT_INGEST) $(INGEST_SDC),$(PNR_VERSION),$(INGEST)/grt.odb)

do-grt-ingest:
	$(call layout,rdc_ingest,grt)

route-ingest: grt-ingest
	$(call run_stage,route-ingest,$(INGEST)/grt.odb $(ROUTE_INGEST) $(INGEST_SDC),$(PNR_VERSION),$(INGEST)/route.odb)

do-route-ingest:
	$(call layout,rdc_ingest,route)

final-ingest: route-ingest
	$(call run_stage,final-ingest,$(INGEST)/route.odb $(FINAL_INGEST) $(INGEST_SDC),$(PNR_VERSION) $(PYTHON),$(INGEST)/final.odb $(INGEST)/final.def $(INGEST)/final.gds $(INGEST)/final.v $(INGEST)/final.spef)

do-final-ingest:
	$(call layout,rdc_ingest,final)

# ============================================================================
# Top level
# ============================================================================

.PHONY: views-top cts-top route-top eco-top final-top

TOP_TECH  := flow/common/tech.tcl flow/common/report.tcl flow/common/cts.tcl \
             flow/njombe_rdc/libraries.tcl
TOP_VIEWS := $(TOP)/block/views/rdc_ingest.lef \
             $(foreach corner,SS TT FF,$(TOP)/block/views/rdc_ingest_$(corner).lib \
                 $(TOP)/block/views/rdc_ingest_$(corner)_clock.tcl)
CTS_TOP   := flow/njombe_rdc/cts.tcl tools/layout.tcl $(TOP_TECH)
ROUTE_TOP := flow/njombe_rdc/route.tcl flow/common/route.tcl $(TOP_TECH)
ECO_TOP   := flow/njombe_rdc/eco.tcl flow/common/route.tcl $(TOP_TECH)
FINAL_TOP := flow/njombe_rdc/final.tcl flow/njombe_rdc/gds_merge.py flow/common/final.tcl \
             flow/common/picture.tcl $(TOP_TECH) $(INGEST)/final.gds

# The partition's placement rewrites its slow view from estimated wires, so
# the top writes its own views of the routed partition, one corner a session
views-top:
	$(call run_stage,views-top,$(INGEST)/final.odb $(INGEST)/final.spef flow/rdc_ingest/views.tcl constraints/rdc_ingest.func.sdc,$(PNR_VERSION),$(TOP_VIEWS))

do-views-top:
	@mkdir -p $(TOP)/block
	ln -sf $(abspath $(INGEST))/final.odb $(TOP)/block/final.odb
	ln -sf $(abspath $(INGEST))/final.spef $(TOP)/block/final.spef
	for corner in SS TT FF; do \
	    BUILD=$(TOP)/block VIEW_STAGE=final VIEW_CORNER=$$corner SDC_FUNC=constraints/rdc_ingest.func.sdc \
	    THREADS=$(THREADS) $(PNR) flow/rdc_ingest/views.tcl > $(TOP)/block/views_$$corner.log 2>&1 \
	        || { tail -20 $(TOP)/block/views_$$corner.log; exit 1; }; \
	done

cts-top: place-top views-top
	$(PYTHON) scripts/check_floorplan.py njombe_rdc $(TOP)/place.def
	$(call run_stage,cts-top,$(TOP)/place.odb $(CTS_TOP) $(TOP_SDC) $(TOP_VIEWS),$(PNR_VERSION),$(TOP)/cts.odb)

do-cts-top:
	$(call layout,njombe_rdc,cts)

route-top: cts-top
	$(call run_stage,route-top,$(TOP)/cts.odb $(ROUTE_TOP) $(TOP_SDC) $(TOP_VIEWS),$(PNR_VERSION),$(TOP)/grt.odb $(TOP)/route.odb)

do-route-top:
	$(call layout,njombe_rdc,route)

eco-top: route-top
	$(call run_stage,eco-top,$(TOP)/route.odb $(ECO_TOP) $(TOP_SDC) $(TOP_VIEWS),$(PNR_VERSION),$(TOP)/eco.odb)

do-eco-top:
	$(call layout,njombe_rdc,eco)

final-top: eco-top
	$(call run_stage,final-top,$(TOP)/eco.odb $(FINAL_TOP) $(TOP_SDC) $(TOP_VIEWS),$(PNR_VERSION) $(PYTHON),$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef)

do-final-top:
	$(call layout,njombe_rdc,final)
