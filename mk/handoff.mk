# ============================================================================
# handoff.mk  Hand-off views of both levels and the hold-buffer report
# ============================================================================

.PHONY: hold-buffer-report hold-buffer-report-selftest hold-report-session

HANDOFF        := build/handoff
HANDOFF_WORK   := $(HANDOFF)/work
HANDOFF_LEVELS := rdc_ingest njombe_rdc

# ============================================================================
# Hold-buffer report
# ============================================================================

# Each buffer's worst hold path at FF is taken in both modes, from the same
# sessions as the hold-buffers check, which also list the kinds of the pins
# at the ends of each buffer's chain and path
REPORT_WORK    := $(HANDOFF_WORK)/hold_buffers
HOLD_LIMITS    := rdc_ingest=$(HOLD_AREA_BLOCK) njombe_rdc=$(HOLD_AREA_TOP)
REPORT_INPUTS  := $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final.odb build/$(level)/final.spef) \
                  $(INGEST)/views/rdc_ingest_FF.lib
# report LEVEL,LIMIT,RESULTS,OUT
hold_report    = $(PYTHON) scripts/hold_buffer_report.py --level $(1) --limit $(2) --results $(3) \
                 --database build/$(1)/final.odb --out $(4)

hold-buffer-report: $(REPORT_INPUTS)
	@rm -rf $(REPORT_WORK)
	@for level in $(HANDOFF_LEVELS); do for mode in $(MODES); do \
	    $(MAKE) --no-print-directory hold-report-session LEVEL=$$level MODE=$$mode || exit 1; \
	done; done
	@status=0; \
	for item in $(HOLD_LIMITS); do \
	    level=$${item%%=*}; mkdir -p $(HANDOFF)/$$level; \
	    $(call hold_report,$$level,$${item##*=},$(REPORT_WORK)/$$level,$(HANDOFF)/$$level/$$level.hold_buffers.rpt) \
	        || status=1; \
	done; \
	exit $$status

hold-report-session:
	@mkdir -p $(REPORT_WORK)/$(LEVEL)
	BUILD=$(REPORT_WORK)/$(LEVEL) CORNER=FF SDC=constraints/$(LEVEL).$(MODE).sdc SPEFS=build/$(LEVEL)/final.spef \
	    HOLD_PATTERN='$(HOLD_PATTERN)' OUT=$(REPORT_WORK)/$(LEVEL)/$(MODE).txt PATHS=$(REPORT_WORK)/$(LEVEL)/$(MODE).paths \
	    $(call LEVEL_DB,$(LEVEL)) $(PNR) scripts/hold_buffers.tcl > $(REPORT_WORK)/$(LEVEL)/$(MODE).log 2>&1 \
	    || { tail -20 $(REPORT_WORK)/$(LEVEL)/$(MODE).log; rm -f $(REPORT_WORK)/$(LEVEL)/$(MODE).txt; exit 1; }

# A limit of 1% must fail the partition
hold-buffer-report-selftest:
	@test -f $(REPORT_WORK)/rdc_ingest/func.paths || { echo "hold-buffer-report-selftest: run hold-buffer-report first"; exit 1; }
	@mkdir -p $(REPORT_WORK)/selftest
	@if $(call hold_report,rdc_ingest,1,$(REPORT_WORK)/rdc_ingest,$(REPORT_WORK)/selftest/rdc_ingest.rpt) \
	    > $(REPORT_WORK)/selftest/report.log; then \
	    cat $(REPORT_WORK)/selftest/report.log; echo "hold-buffer-report-selftest: a 1% limit passed"; exit 1; fi
	@cat $(REPORT_WORK)/selftest/report.log
	@grep -q '^rdc_ingest  all .* over the limit of 1%' $(REPORT_WORK)/selftest/report.log \
	    || { echo "hold-buffer-report-selftest: the report failed for another reason"; exit 1; }
	@echo "hold-buffer-report-selftest: the lowered limit was caught"
