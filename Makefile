# ============================================================================
# Makefile  Build and check targets of Njombe-RDC
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

THREADS      := 4
PYTHON       ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_DIR  := /opt/signoff
DEFINES      :=
comma        := ,

include tools/tools.mk

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# The first file sets the units (ps), so the SRAM view, which is in ns, comes
# after the cell libraries.
SLOW_LIBS    := $(foreach vt,RVT LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                $(LIB_DIR)/fakeram_256x128.lib

LEFS         := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(LEF_DIR)/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Sources and include folders are read from the design descriptions that
# sign-off uses, so synthesis and sign-off always see the same files.
design_field = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['$(2)']))")

INGEST_JSON  := designs/rdc_ingest.json
TOP_JSON     := design.json
INGEST_RTL   := $(call design_field,$(INGEST_JSON),files)
INGEST_INC   := $(call design_field,$(INGEST_JSON),inc)
TOP_RTL      := $(call design_field,$(TOP_JSON),files)
TOP_INC      := $(call design_field,$(TOP_JSON),inc)

INGEST       := build/rdc_ingest
TOP          := build/njombe_rdc
FLOW_COMMON  := $(sort $(wildcard flow/*.tcl flow/common/*))

# A stage's script may source the level's other scripts, so each layout stage
# hashes them all.
FLOW_INGEST  := $(sort $(wildcard flow/rdc_ingest/*.tcl))
FLOW_TOP     := $(sort $(wildcard flow/njombe_rdc/*.tcl))

INGEST_SDC   := constraints/rdc_ingest.func.sdc constraints/rdc_ingest.shift.sdc
TOP_SDC      := constraints/njombe_rdc.func.sdc constraints/njombe_rdc.shift.sdc

# The top is timed against the partition's slow view once the layout has
# written it, and against the black-box guesses of synthesis before that.
INGEST_VIEWS := $(sort $(wildcard $(INGEST)/views/*))
INGEST_SLOW  := $(wildcard $(INGEST)/views/rdc_ingest_SS.lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# run_stage NAME,INPUTS,SETTINGS,OUTPUTS
# The stage runs again only when the md5 of its inputs' content and settings
# differs from the one stored beside its outputs, or an output is missing.
# Dates are not compared, because restored build folders carry fresh ones.
define run_stage
	@mkdir -p $(dir $(firstword $(4)))
	@sum="$$( { md5sum $(2) | cut -d' ' -f1; echo '$(3)'; } | md5sum | cut -d' ' -f1 )" \
	    || { echo "$(1): an input is missing"; exit 1; }; \
	stamp=$(dir $(firstword $(4)))$(1).md5; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(4) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $$stamp && $(MAKE) --no-print-directory do-$(1) && echo "$$sum" > $$stamp; \
	fi
endef

.PHONY: all synth-ingest synth-top early equiv-ingest equiv-ingest-place ci signoff \
        floorplan-ingest place-ingest floorplan-top place-top

all: synth-ingest synth-top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYN_SETTINGS := $(SYN_VERSION) $(SYN_DONT_USE) $(SYN_CLOCK_GATE) $(SLOW_LIBS) $(LEFS) $(DEFINES)

synth-ingest:
	$(call run_stage,synth-ingest,$(INGEST_JSON) $(INGEST_RTL) constraints/rdc_ingest.func.sdc $(SYN_SCRIPT) tools/tools.mk,$(SYN_SETTINGS),$(INGEST)/synth.v)

do-synth-ingest:
	$(call synth,rdc_ingest,$(INGEST),$(INGEST_RTL),constraints/rdc_ingest.func.sdc,,$(INGEST_INC))

synth-top:
	$(call run_stage,synth-top,$(TOP_JSON) $(TOP_RTL) constraints/njombe_rdc.func.sdc $(SYN_SCRIPT) tools/tools.mk $(INGEST_SLOW),$(SYN_SETTINGS),$(TOP)/synth.v)

do-synth-top: SLOW_LIBS += $(INGEST_SLOW)
do-synth-top:
	$(call synth,njombe_rdc,$(TOP),$(TOP_RTL),constraints/njombe_rdc.func.sdc,rdc_ingest,$(TOP_INC))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv-ingest: synth-ingest
	$(call run_stage,equiv-ingest,$(INGEST_JSON) $(INGEST_RTL) $(INGEST)/synth.v,$(LEC_VERSION) $(SLOW_LIBS) $(DEFINES),$(INGEST)/equiv/report.json)

# Scan shift is held off. Both clocks are listed, so glitch checks on
# clocks and resets are off.
do-equiv-ingest:
	$(call lec_run,$(INGEST)/equiv,rdc_ingest,$(INGEST_RTL),$(INGEST)/synth.v,$(INGEST)/hints,clk_ing$(comma) clk_core,scan_en: 0,,$(INGEST_INC))

# The placed netlist carries the scan chains, so it is proved in functional
# mode with scan_en held low and without the scan outputs.
netlist-ingest-place: place-ingest
	$(call run_stage,netlist-ingest-place,$(INGEST)/place.odb flow/common/write_netlist.tcl flow/common/tech.tcl,$(PNR_VERSION),$(INGEST)/place_equiv.v)

do-netlist-ingest-place:
	BUILD=$(INGEST) STAGE=place THREADS=$(THREADS) $(PNR) flow/common/write_netlist.tcl \
	    > $(INGEST)/write_netlist.log 2>&1 || { tail -20 $(INGEST)/write_netlist.log; exit 1; }

equiv-ingest-place: netlist-ingest-place synth-ingest
	$(call run_stage,equiv-ingest-place,$(INGEST_JSON) $(INGEST_RTL) $(INGEST)/place_equiv.v,$(LEC_VERSION) $(SLOW_LIBS) $(DEFINES),$(INGEST)/equiv_place/report.json)

do-equiv-ingest-place:
	$(call lec_run,$(INGEST)/equiv_place,rdc_ingest,$(INGEST_RTL),$(INGEST)/place_equiv.v,$(INGEST)/hints,clk_ing$(comma) clk_core,scan_en: 0,scan_out,$(INGEST_INC))

# ----------------------------------------------------------------------------
# Constraints before layout
# ----------------------------------------------------------------------------

early: synth-ingest synth-top
	signoff run signoff/rdc_ingest.toml --early $(INGEST)/synth.v --out build/signoff_early_ingest -j $(THREADS)
	signoff run signoff/njombe_rdc.toml --early $(TOP)/synth.v --out build/signoff_early_top -j $(THREADS)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# layout LEVEL,STAGE
define layout
	BUILD=build/$(1) NETLIST=build/$(1)/synth.v \
	SDC_FUNC=constraints/$(1).func.sdc SDC_SHIFT=constraints/$(1).shift.sdc THREADS=$(THREADS) \
	$(PNR) flow/$(1)/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
endef

floorplan-ingest: synth-ingest
	$(call run_stage,floorplan-ingest,$(INGEST)/synth.v $(FLOW_INGEST) $(INGEST_SDC) $(FLOW_COMMON),$(PNR_VERSION),$(INGEST)/floorplan.odb)

do-floorplan-ingest:
	$(call layout,rdc_ingest,floorplan)

place-ingest: floorplan-ingest
	$(call run_stage,place-ingest,$(INGEST)/floorplan.odb $(FLOW_INGEST) $(INGEST_SDC) $(FLOW_COMMON),$(PNR_VERSION),$(INGEST)/place.odb $(INGEST)/place.def)

do-place-ingest:
	$(call layout,rdc_ingest,place)

floorplan-top: synth-top
	$(call run_stage,floorplan-top,$(TOP)/synth.v $(FLOW_TOP) $(TOP_SDC) $(FLOW_COMMON) $(INGEST_VIEWS),$(PNR_VERSION),$(TOP)/floorplan.odb)

do-floorplan-top:
	$(call layout,njombe_rdc,floorplan)

place-top: floorplan-top
	$(call run_stage,place-top,$(TOP)/floorplan.odb $(FLOW_TOP) $(TOP_SDC) $(FLOW_COMMON) $(INGEST_VIEWS),$(PNR_VERSION),$(TOP)/place.odb $(TOP)/place.def)

do-place-top:
	$(call layout,njombe_rdc,place)

# ----------------------------------------------------------------------------
# Partition views from placement
# ----------------------------------------------------------------------------

# The placement writes the slow view. The top's constraint check before
# routing also needs the typical and fast ones, each from a session of its own.
views-ingest-place: place-ingest
	$(call run_stage,views-ingest-place,$(INGEST)/place.odb flow/rdc_ingest/views.tcl $(INGEST_SDC) $(FLOW_COMMON),$(PNR_VERSION),$(INGEST)/views/rdc_ingest_TT.lib $(INGEST)/views/rdc_ingest_FF.lib)

do-views-ingest-place:
	for corner in TT FF; do \
	    BUILD=$(INGEST) VIEW_STAGE=place VIEW_CORNER=$$corner SDC_FUNC=constraints/rdc_ingest.func.sdc \
	    THREADS=$(THREADS) $(PNR) flow/rdc_ingest/views.tcl > $(INGEST)/views_place_$$corner.log 2>&1 \
	        || { tail -20 $(INGEST)/views_place_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Model checks and continuous integration
# ----------------------------------------------------------------------------

include model/model.mk
include mk/backend.mk
include mk/checks.mk
include mk/handoff.mk
include mk/bench.mk

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Both levels from the RTL to GDS, the sign-off command on each, partition
# first, and the own checks that it does not make. Every step runs even when
# an earlier one fails, and the target fails if any of them did. The layouts
# are built in one make call, since the top's stages list the partition's
# views as they stand when make starts.
OWN_CHECKS := scan-sim-ingest scan-sim-top reset-sim flat-timing hold-tt clock-check hold-buffers \
              vt-share

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release judges a release
SIGNOFF_JOBS  := 12
SIGNOFF_FLAGS :=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-ingest final-top || status=1; \
	$(MAKE) --no-print-directory frozen-start || status=1; \
	python3 scripts/check_floorplan.py rdc_ingest build/rdc_ingest/place.def || status=1; \
	python3 scripts/check_floorplan.py njombe_rdc build/njombe_rdc/place.def || status=1; \
	signoff run signoff/rdc_ingest.toml --out build/signoff_ingest_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/njombe_rdc.toml --out build/signoff_top_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
