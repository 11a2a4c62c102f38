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
CTS_INGEST   := flow/rdc_ingest/cts.tcl $(INGEST_TECH)
GRT_INGEST   := flow/rdc_ingest/grt.tcl flow/common/route.tcl $(INGEST_TECH)
ROUTE_INGEST := flow/rdc_ingest/route.tcl flow/common/route.tcl $(INGEST_TECH)
FINAL_INGEST := flow/rdc_ingest/final.tcl flow/rdc_ingest/views.tcl flow/common/final.tcl \
                flow/common/gds_merge.py flow/common/picture.tcl $(INGEST_TECH)

cts-ingest: place-ingest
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
