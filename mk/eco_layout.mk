# ============================================================================
# eco_layout.mk  Functional ECO on the routed databases of both levels
# ============================================================================

.PHONY: synth-ingest-eco synth-top-eco patch-ingest-eco patch-top-eco eco-ingest views-top-eco eco-top-eco

INGEST_ECO     := build/rdc_ingest_eco
TOP_ECO        := build/njombe_rdc_eco
ECO_INGEST_RTL := $(addprefix $(ECO)/src/,$(INGEST_RTL))
ECO_INGEST_INC := $(addprefix $(ECO)/src/,$(INGEST_INC))

# ----------------------------------------------------------------------------
# Patched partition netlist
# ----------------------------------------------------------------------------

# Same script and settings as the release, on the patched RTL
synth-ingest-eco: eco-src
	$(call run_stage,synth-ingest-eco,$(ECO_INGEST_RTL) constraints/rdc_ingest.func.sdc $(SYN_SCRIPT) tools/tools.mk,$(SYN_SETTINGS),$(INGEST_ECO)/synth.v)

do-synth-ingest-eco:
	$(call synth,rdc_ingest,$(INGEST_ECO),$(ECO_INGEST_RTL),constraints/rdc_ingest.func.sdc,,$(ECO_INGEST_INC))

# Patched top netlist, against the same partition view as the release
ECO_TOP_RTL := $(addprefix $(ECO)/src/,$(TOP_RTL))
ECO_TOP_INC := $(addprefix $(ECO)/src/,$(TOP_INC))

synth-top-eco: eco-src synth-top
	$(call run_stage,synth-top-eco,$(ECO_TOP_RTL) constraints/njombe_rdc.func.sdc $(SYN_SCRIPT) tools/tools.mk $(INGEST_SLOW),$(SYN_SETTINGS),$(TOP_ECO)/synth.v)

do-synth-top-eco: SLOW_LIBS += $(INGEST_SLOW)
do-synth-top-eco:
	$(call synth,njombe_rdc,$(TOP_ECO),$(ECO_TOP_RTL),constraints/njombe_rdc.func.sdc,rdc_ingest,$(ECO_TOP_INC))

# ----------------------------------------------------------------------------
# Partition ECO
# ----------------------------------------------------------------------------

ECO_INGEST_TCL := flow/eco/rdc_ingest.tcl flow/eco/apply_patch.tcl flow/common/tech.tcl flow/common/report.tcl \
                  flow/common/cts.tcl flow/common/route.tcl flow/common/final.tcl flow/common/scan.tcl \
                  flow/common/gds_merge.py flow/eco/picture.py scripts/load_level.tcl scripts/level_timing.tcl

# The gate-level patch between the released and the patched netlists
patch-ingest-eco: synth-ingest-eco synth-ingest
	$(call run_stage,patch-ingest-eco,$(INGEST)/synth.v $(INGEST_ECO)/synth.v flow/eco/patch.tcl tools/eco.tcl,$(PNR_VERSION),$(INGEST_ECO)/patch.txt)

do-patch-ingest-eco:
	BUILD=$(INGEST_ECO) DESIGN=rdc_ingest RELEASE_NETLIST=$(INGEST)/synth.v PATCHED_NETLIST=$(INGEST_ECO)/synth.v \
	PATCH=$(INGEST_ECO)/patch.txt THREADS=$(THREADS) $(PNR) flow/eco/patch.tcl \
	    > $(INGEST_ECO)/patch.log 2>&1 || { tail -30 $(INGEST_ECO)/patch.log; exit 1; }
	@tail -1 $(INGEST_ECO)/patch.log

# The same for the top, whose netlist reads the partition as a cell with
# the views that the partition's flow writes
patch-top-eco: synth-top-eco synth-top final-ingest
	$(call run_stage,patch-top-eco,$(TOP)/synth.v $(TOP_ECO)/synth.v flow/eco/patch.tcl flow/njombe_rdc/libraries.tcl tools/eco.tcl $(INGEST_SLOW),$(PNR_VERSION),$(TOP_ECO)/patch.txt)

do-patch-top-eco:
	BUILD=$(TOP_ECO) DESIGN=njombe_rdc RELEASE_NETLIST=$(TOP)/synth.v PATCHED_NETLIST=$(TOP_ECO)/synth.v \
	PATCH=$(TOP_ECO)/patch.txt THREADS=$(THREADS) $(PNR) flow/eco/patch.tcl \
	    > $(TOP_ECO)/patch.log 2>&1 || { tail -30 $(TOP_ECO)/patch.log; exit 1; }
	@tail -1 $(TOP_ECO)/patch.log

# The patch on the released routed database
eco-ingest: patch-ingest-eco final-ingest
	$(call run_stage,eco-ingest,$(INGEST)/final.odb $(INGEST)/reports/scan_chains.rpt $(INGEST)/reports/scan_chains.order $(INGEST_ECO)/patch.txt $(INGEST)/final_hold.txt $(ECO_INGEST_TCL) $(INGEST_SDC),$(PNR_VERSION) $(PYTHON),$(INGEST_ECO)/final.odb $(INGEST_ECO)/final.def $(INGEST_ECO)/final.gds $(INGEST_ECO)/final.v $(INGEST_ECO)/final.spef)

do-eco-ingest:
	BUILD=$(INGEST_ECO) RELEASE_BUILD=$(INGEST) SDC_FUNC=constraints/rdc_ingest.func.sdc \
	SDC_SHIFT=constraints/rdc_ingest.shift.sdc THREADS=$(THREADS) $(PNR) flow/eco/rdc_ingest.tcl \
	    > $(INGEST_ECO)/eco.log 2>&1 || { tail -30 $(INGEST_ECO)/eco.log; exit 1; }

# ----------------------------------------------------------------------------
# Top with the ECO'd partition
# ----------------------------------------------------------------------------

TOP_ECO_VIEWS := $(TOP_ECO)/block/views/rdc_ingest.lef \
                 $(foreach corner,SS TT FF,$(TOP_ECO)/block/views/rdc_ingest_$(corner).lib)
ECO_TOP_TCL   := flow/eco/njombe_rdc.tcl flow/eco/apply_patch.tcl flow/njombe_rdc/libraries.tcl \
                 flow/njombe_rdc/gds_merge.py flow/common/tech.tcl flow/common/report.tcl flow/common/cts.tcl \
                 flow/common/route.tcl flow/common/final.tcl flow/common/scan.tcl flow/eco/picture.py \
                 scripts/load_level.tcl scripts/level_timing.tcl

# The top's views of the ECO'd partition, one corner a session, as for the
# release
views-top-eco: eco-ingest
	$(call run_stage,views-top-eco,$(INGEST_ECO)/final.odb $(INGEST_ECO)/final.spef flow/rdc_ingest/views.tcl constraints/rdc_ingest.func.sdc,$(PNR_VERSION),$(TOP_ECO_VIEWS))

do-views-top-eco:
	@mkdir -p $(TOP_ECO)/block
	ln -sf $(abspath $(INGEST_ECO))/final.odb $(TOP_ECO)/block/final.odb
	ln -sf $(abspath $(INGEST_ECO))/final.spef $(TOP_ECO)/block/final.spef
	for corner in SS TT FF; do \
	    BUILD=$(TOP_ECO)/block VIEW_STAGE=final VIEW_CORNER=$$corner SDC_FUNC=constraints/rdc_ingest.func.sdc \
	    THREADS=$(THREADS) $(PNR) flow/rdc_ingest/views.tcl > $(TOP_ECO)/block/views_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_ECO)/block/views_$$corner.log; exit 1; }; \
	done

eco-top-eco: views-top-eco patch-top-eco final-top
	$(call run_stage,eco-top-eco,$(TOP)/final.odb $(TOP)/final_hold.txt $(TOP)/reports/scan_chains.rpt $(TOP)/reports/scan_chains.order $(TOP_ECO)/patch.txt $(INGEST_ECO)/final.gds $(TOP_ECO_VIEWS) $(ECO_TOP_TCL) $(TOP_SDC),$(PNR_VERSION) $(PYTHON),$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(TOP_ECO)/final.v $(TOP_ECO)/final.spef)

do-eco-top-eco:
	BUILD=$(TOP_ECO) RELEASE_BUILD=$(TOP) PARTITION_GDS=$(INGEST_ECO)/final.gds \
	SDC_FUNC=constraints/njombe_rdc.func.sdc SDC_SHIFT=constraints/njombe_rdc.shift.sdc THREADS=$(THREADS) \
	$(PNR) flow/eco/njombe_rdc.tcl > $(TOP_ECO)/eco.log 2>&1 || { tail -30 $(TOP_ECO)/eco.log; exit 1; }
	@sed -n '3,10p' $(TOP_ECO)/reports/eco_changes.txt

# ----------------------------------------------------------------------------
# Frozen-check exceptions of the top
# ----------------------------------------------------------------------------

# signoff/njombe_rdc_eco.frozen.toml lists the cells that the top's ECO
# removes and its new registers. It is written from the ECO's change report
# and committed, so a changed ECO must write it again.
.PHONY: eco-top-except eco-top-except-write eco-top-except-selftest

TOP_EXCEPT := signoff/njombe_rdc_eco.frozen.toml

eco-top-except:
	python3 scripts/frozen_except.py $(TOP_ECO)/reports/eco_changes.txt --out $(TOP_EXCEPT) --check

eco-top-except-write:
	python3 scripts/frozen_except.py $(TOP_ECO)/reports/eco_changes.txt --out $(TOP_EXCEPT)

# A report with one removed cell renamed must fail
eco-top-except-selftest:
	@mkdir -p $(TOP_ECO)/selftest
	awk '!done && /^removed / { sub(/^removed +[^ ]+/, "removed  _renamed_"); done = 1 } { print }' \
	    $(TOP_ECO)/reports/eco_changes.txt > $(TOP_ECO)/selftest/eco_changes.txt
	@if python3 scripts/frozen_except.py $(TOP_ECO)/selftest/eco_changes.txt --out $(TOP_EXCEPT) --check; then \
	    echo "eco-top-except-selftest: the renamed cell passed"; exit 1; fi
	@echo "eco-top-except-selftest: the renamed cell was caught"
