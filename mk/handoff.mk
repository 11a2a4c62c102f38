# ============================================================================
# handoff.mk  Hand-off views of both levels and the hold-buffer report
# ============================================================================

.PHONY: handoff handoff-extraction handoff-level handoff-constraints handoff-check \
        handoff-selftest handoff-session hold-buffer-report hold-buffer-report-selftest \
        hold-report-session

HANDOFF        := build/handoff
HANDOFF_WORK   := $(HANDOFF)/work
HANDOFF_LEVELS := rdc_ingest njombe_rdc
SRAM_MASTER    := fakeram_256x128

# The views are made from the routed databases as they stand. A missing one
# stops make here, so no layout stage is started.
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach suffix,odb def gds spef, \
                    $(call layout_of,$(level))/final.$(suffix)))

# Each level's folder holds these files
level_views    = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _SS.lib _TT.lib _FF.lib .spef \
                   .func.sdc .shift.sdc .pins .hold_buffers.rpt)

# stamp SCRIPT,SOURCES,RAW,OUT
stamp = $(PYTHON) scripts/handoff_stamp.py --script $(1) $(addprefix --source ,$(2)) $(3) $(4)

# The partition's views stand in for its instances at the top
block_settings = $(if $(filter njombe_rdc,$(1)),BLOCK_VIEWS=rdc_ingest)

handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-extraction
	@for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done
	@$(MAKE) --no-print-directory handoff-constraints
	@$(MAKE) --no-print-directory hold-buffer-report
	@$(MAKE) --no-print-directory handoff-check

# ----------------------------------------------------------------------------
# Extraction corners
# ----------------------------------------------------------------------------

# Each corner of an extraction rules file opens with a density model. With a
# single one there is no per-corner SPEF to write, and three copies of the one
# extraction would claim corners that were never extracted.
EXTRACTION_RULES := $(wildcard $(PLATFORM_DIR)/*.rules)
EXTRACTION_NOTE   = The platform has one set of extraction rules ($(notdir $(EXTRACTION_RULES)), \
                    one corner), so one SPEF of each level serves SS, TT and FF.

handoff-extraction:
	@corners=$$(cat $(EXTRACTION_RULES) /dev/null | grep -c '^DensityModel'); \
	if [ "$(words $(EXTRACTION_RULES))" != 1 ] || [ "$$corners" != 1 ]; then \
	    echo "handoff: $(words $(EXTRACTION_RULES)) rules files with $$corners corners in $(PLATFORM_DIR), but one SPEF a level is written"; \
	    exit 1; \
	fi
	@echo "handoff: $(EXTRACTION_NOTE)"
	@$(PYTHON) scripts/handoff_check.py notes --top njombe_rdc --partition rdc_ingest \
	    --extraction "$(EXTRACTION_NOTE)" --placeholder $(SRAM_MASTER) --out $(HANDOFF)/NOTES.txt

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# The partition goes first, since the top's timing models and GDS check read
# the partition's hand-off views
LEVEL_WORK     = $(HANDOFF_WORK)/$(LEVEL)
LEVEL_VIEWS    = $(HANDOFF)/$(LEVEL)/$(LEVEL)
LEVEL_LAYOUT   = $(call layout_of,$(LEVEL))

# The stage that wrote the layout's parasitics, named in the SPEF's header
SPEF_SCRIPT   ?= flow/$(LEVEL)/final.tcl
VIEW_SOURCES   = $(LEVEL_LAYOUT)/final.odb $(LEVEL_VIEWS).spef constraints/$(LEVEL).func.sdc \
                 $(if $(filter njombe_rdc,$(LEVEL)),$(HANDOFF)/rdc_ingest/rdc_ingest_$$corner.lib)
MACRO_LEFS     = $(LEF_DIR)/$(SRAM_MASTER).lef $(if $(filter njombe_rdc,$(LEVEL)),$(HANDOFF)/rdc_ingest/rdc_ingest.lef)

handoff-level:
	@mkdir -p $(LEVEL_WORK) $(HANDOFF)/$(LEVEL)
	@echo "handoff: $(LEVEL) parasitics"
	@$(call stamp,$(SPEF_SCRIPT),$(LEVEL_LAYOUT)/final.odb,$(LEVEL_LAYOUT)/final.spef,$(LEVEL_VIEWS).spef)
	@for corner in $(CORNERS); do \
	    echo "handoff: $(LEVEL) views at $$corner"; \
	    LEVEL=$(LEVEL) CORNER=$$corner OUT=$(LEVEL_WORK) BUILD=$(LEVEL_WORK) BLOCK_VIEW_ROOT=$(HANDOFF) THREADS=$(THREADS) \
	    DB=$(LEVEL_LAYOUT)/final.odb SPEF=$(LEVEL_VIEWS).spef SDC=constraints/$(LEVEL).func.sdc \
	    $(PNR) scripts/handoff_views.tcl > $(LEVEL_WORK)/views_$$corner.log 2>&1 \
	        || { tail -20 $(LEVEL_WORK)/views_$$corner.log; exit 1; }; \
	    $(call stamp,scripts/handoff_views.tcl,$(VIEW_SOURCES),$(LEVEL_WORK)/$(LEVEL)_$$corner.lib,$(LEVEL_VIEWS)_$$corner.lib) \
	        || exit 1; \
	    if [ -f $(LEVEL_WORK)/$(LEVEL)_$${corner}_clock.tcl ]; then \
	        cp $(LEVEL_WORK)/$(LEVEL)_$${corner}_clock.tcl $(HANDOFF)/$(LEVEL)/ || exit 1; \
	    fi; \
	done
	@for suffix in .lef .v .pins; do \
	    $(call stamp,scripts/handoff_views.tcl,$(LEVEL_LAYOUT)/final.odb,$(LEVEL_WORK)/$(LEVEL)$$suffix,$(LEVEL_VIEWS)$$suffix) \
	        || exit 1; \
	done
	@echo "handoff: $(LEVEL) GDS"
	@$(PYTHON) scripts/handoff_gds.py --gds $(LEVEL_LAYOUT)/final.gds --top $(LEVEL) --def $(LEVEL_LAYOUT)/final.def \
	    --lef $(MACRO_LEFS) --placeholder $(SRAM_MASTER) --out $(LEVEL_VIEWS).gds

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# The project's constraints are read at each corner first, as sign-off reads
# them, for the arrivals behind their port budgets. The written constraints
# are then read the same way and must leave the same endpoints unconstrained
# and match every object.
SDC_WORK       := $(HANDOFF_WORK)/sdc

handoff-constraints:
	@mkdir -p $(SDC_WORK)
	@for item in $(LAYOUTS); do level=$${item%%=*}; layout=$${item#*=}; for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	        $(MAKE) --no-print-directory handoff-session LEVEL=$$level MODE=$$mode CORNER=$$corner \
	            SDC=constraints/$$level.$$mode.sdc KIND=project || exit 1; \
	    done; \
	    $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$$level.$$mode.sdc --database $$layout/final.odb \
	        --arrivals $(foreach corner,$(CORNERS),$(corner)=$(SDC_WORK)/project_$${level}_$${mode}_$(corner).txt) \
	        --out $(HANDOFF)/$$level/$$level.$$mode.sdc || exit 1; \
	    for corner in $(CORNERS); do \
	        $(MAKE) --no-print-directory handoff-session LEVEL=$$level MODE=$$mode CORNER=$$corner \
	            SDC=$(HANDOFF)/$$level/$$level.$$mode.sdc KIND=written || exit 1; \
	    done; \
	done; done
	$(PYTHON) scripts/handoff_check.py sdc --results $(SDC_WORK) --levels $(HANDOFF_LEVELS) \
	    --modes $(MODES) --corners $(CORNERS)

handoff-session:
	@echo "handoff: $(LEVEL) $(MODE) at $(CORNER), $(KIND) constraints"
	@BUILD=$(SDC_WORK) CORNER=$(CORNER) SDC=$(SDC) SPEFS=$(HANDOFF)/$(LEVEL)/$(LEVEL).spef DB=$(LEVEL_LAYOUT)/final.odb THREADS=$(THREADS) \
	    $(call block_settings,$(LEVEL)) BLOCK_VIEW_ROOT=$(HANDOFF) OUT=$(SDC_WORK)/$(KIND)_$(LEVEL)_$(MODE)_$(CORNER).txt \
	    $(PNR) scripts/handoff_timing.tcl > $(SDC_WORK)/$(KIND)_$(LEVEL)_$(MODE)_$(CORNER).log 2>&1 \
	    || { tail -20 $(SDC_WORK)/$(KIND)_$(LEVEL)_$(MODE)_$(CORNER).log; \
	         rm -f $(SDC_WORK)/$(KIND)_$(LEVEL)_$(MODE)_$(CORNER).txt; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

handoff-check:
	$(PYTHON) scripts/handoff_check.py views $(HANDOFF)/NOTES.txt \
	    $(foreach level,$(HANDOFF_LEVELS),$(call level_views,$(level)))
	@for level in $(HANDOFF_LEVELS); do \
	    $(PYTHON) scripts/handoff_check.py lef --level $$level --lef $(HANDOFF)/$$level/$$level.lef \
	        --netlist $(HANDOFF)/$$level/$$level.v --pins $(HANDOFF)/$$level/$$level.pins || exit 1; \
	done

# A partition LEF with one pin removed, and one of the wrong width, must each
# fail the LEF check, and written constraints that name a register that is
# not there must fail the constraint check
SELFTEST       := $(HANDOFF_WORK)/selftest
SELFTEST_LEF   := $(HANDOFF)/rdc_ingest/rdc_ingest.lef
SELFTEST_PIN   := kept_ready
SELFTEST_CHECK  = $(PYTHON) scripts/handoff_check.py lef --level rdc_ingest --lef $(1) \
                  --netlist $(HANDOFF)/rdc_ingest/rdc_ingest.v --pins $(HANDOFF)/rdc_ingest/rdc_ingest.pins

handoff-selftest:
	@test -f $(SELFTEST_LEF) || { echo "handoff-selftest: run make handoff first"; exit 1; }
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/pin $(SELFTEST)/size $(SELFTEST)/sdc
	sed '/^  PIN $(SELFTEST_PIN)$$/,/^  END $(SELFTEST_PIN)$$/d' $(SELFTEST_LEF) > $(SELFTEST)/pin/rdc_ingest.lef
	sed -E 's/^(  SIZE )[0-9.]+ BY/\170.000 BY/' $(SELFTEST_LEF) > $(SELFTEST)/size/rdc_ingest.lef
	@for case in pin size; do \
	    ! cmp -s $(SELFTEST_LEF) $(SELFTEST)/$$case/rdc_ingest.lef \
	        || { echo "handoff-selftest: the $$case edit changed nothing"; exit 1; }; \
	    if $(call SELFTEST_CHECK,$(SELFTEST)/$$case/rdc_ingest.lef) > $(SELFTEST)/$$case/check.log; then \
	        cat $(SELFTEST)/$$case/check.log; echo "handoff-selftest: the LEF with the $$case edit passed"; exit 1; \
	    fi; \
	    cat $(SELFTEST)/$$case/check.log; \
	done
	@grep -q '^FAIL  lef/rdc_ingest/pins .*1 ports without a pin ($(SELFTEST_PIN))' $(SELFTEST)/pin/check.log \
	    || { echo "handoff-selftest: the removed pin was not named"; exit 1; }
	@grep -q '^FAIL  lef/rdc_ingest/size ' $(SELFTEST)/size/check.log \
	    || { echo "handoff-selftest: the wrong size was not caught"; exit 1; }
	sed 's/u_frame\.ready_q\*/u_frame.ready_flop_q*/' $(HANDOFF)/rdc_ingest/rdc_ingest.func.sdc \
	    > $(SELFTEST)/sdc/rdc_ingest.func.sdc
	@! cmp -s $(HANDOFF)/rdc_ingest/rdc_ingest.func.sdc $(SELFTEST)/sdc/rdc_ingest.func.sdc \
	    || { echo "handoff-selftest: the constraint edit changed nothing"; exit 1; }
	@cp $(SDC_WORK)/project_rdc_ingest_func_SS.txt $(SELFTEST)/sdc/
	@$(MAKE) --no-print-directory handoff-session LEVEL=rdc_ingest MODE=func CORNER=SS \
	    SDC=$(SELFTEST)/sdc/rdc_ingest.func.sdc KIND=written SDC_WORK=$(SELFTEST)/sdc
	@if $(PYTHON) scripts/handoff_check.py sdc --results $(SELFTEST)/sdc --levels rdc_ingest --modes func \
	    --corners SS > $(SELFTEST)/sdc/check.log; then \
	    cat $(SELFTEST)/sdc/check.log; echo "handoff-selftest: the missing register passed"; exit 1; fi
	@cat $(SELFTEST)/sdc/check.log
	@grep -q '^FAIL  sdc/rdc_ingest.func/SS/unmatched' $(SELFTEST)/sdc/check.log \
	    || { echo "handoff-selftest: the constraint run failed for another reason"; exit 1; }
	@echo "handoff-selftest: the removed pin, the wrong size and the missing register were caught"

# ============================================================================
# Hold-buffer report
# ============================================================================

# Each buffer's worst hold path at FF is taken in both modes, from the same
# sessions as the hold-buffers check, which also list the kinds of the pins
# at the ends of each buffer's chain and path
REPORT_WORK    := $(HANDOFF_WORK)/hold_buffers
HOLD_LIMITS    := rdc_ingest=$(HOLD_AREA_BLOCK) njombe_rdc=$(HOLD_AREA_TOP)
REPORT_INPUTS  := $(foreach level,$(HANDOFF_LEVELS),$(call layout_of,$(level))/final.odb $(call layout_of,$(level))/final.spef) \
                  $(TOP_BLOCK_VIEWS)/rdc_ingest_FF.lib
hold_limit     = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HOLD_LIMITS)))
# report LEVEL,LIMIT,RESULTS,OUT
hold_report    = $(PYTHON) scripts/hold_buffer_report.py --level $(1) --limit $(2) --results $(3) \
                 --database $(call layout_of,$(1))/final.odb --out $(4)

hold-buffer-report: $(REPORT_INPUTS)
	@rm -rf $(REPORT_WORK)
	@for level in $(HANDOFF_LEVELS); do for mode in $(MODES); do \
	    $(MAKE) --no-print-directory hold-report-session LEVEL=$$level MODE=$$mode || exit 1; \
	done; done
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF)/$(level); \
	    $(call hold_report,$(level),$(call hold_limit,$(level)),$(REPORT_WORK)/$(level),$(HANDOFF)/$(level)/$(level).hold_buffers.rpt) \
	        || status=1;) \
	exit $$status

hold-report-session:
	@mkdir -p $(REPORT_WORK)/$(LEVEL)
	BUILD=$(REPORT_WORK)/$(LEVEL) CORNER=FF SDC=constraints/$(LEVEL).$(MODE).sdc SPEFS=$(LEVEL_LAYOUT)/final.spef \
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
