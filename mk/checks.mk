# ============================================================================
# checks.mk  Own checks that the sign-off command does not make
# ============================================================================

.PHONY: scan-sim-ingest scan-sim-top scan-sim-selftest reset-sim reset-sim-selftest

CHECKS       := build/checks_sim
STDCELL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS  := $(CHECKS)/cells/cells.f

# ----------------------------------------------------------------------------
# Layouts under check
# ----------------------------------------------------------------------------

# The release build's layouts unless INGEST_LAYOUT and TOP_LAYOUT name
# others. The top's folder holds, in block/views, the views of the partition
# that its layout was made against, and those stand in for the partition at
# the top.
INGEST_LAYOUT   ?= build/rdc_ingest
TOP_LAYOUT      ?= build/njombe_rdc
TOP_BLOCK_VIEWS  = $(TOP_LAYOUT)/block/views
LAYOUTS          = rdc_ingest=$(INGEST_LAYOUT) njombe_rdc=$(TOP_LAYOUT)
layout_of        = $(if $(filter njombe_rdc,$(1)),$(TOP_LAYOUT),$(INGEST_LAYOUT))
block_views_of   = $(if $(filter njombe_rdc,$(1)),BLOCK_VIEWS=rdc_ingest BLOCK_VIEW_DIR=$(TOP_BLOCK_VIEWS))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The checks read the databases as they are and never start a layout stage.
# A released folder holds the placed database, beside which the chain
# reports were written, and a folder with only the routed one is read from
# that.
scan_db       = $(firstword $(wildcard $(1)/place.odb) $(1)/final.odb)

# A missing database or chain report stops make here
INGEST_SCAN  := $(call scan_db,$(INGEST_LAYOUT)) $(INGEST_LAYOUT)/reports/scan_chains.rpt \
                $(INGEST_LAYOUT)/reports/scan_chains.order
TOP_SCAN     := $(call scan_db,$(TOP_LAYOUT)) $(TOP_LAYOUT)/reports/scan_chains.rpt \
                $(TOP_BLOCK_VIEWS)/rdc_ingest_SS.lib

$(CELL_MODELS): scripts/sim_cells.sh $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*.v)
	bash scripts/sim_cells.sh $(STDCELL_DIR) $(dir $@)

# write_scan_netlist LEVEL,NETLIST
define write_scan_netlist
	BUILD=$(dir $(2)) DB=$(call scan_db,$(call layout_of,$(1))) $(call block_views_of,$(1)) OUT=$(2) THREADS=$(THREADS) \
	    $(PNR) scripts/write_scan_netlist.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -20 $(basename $(2)).log; exit 1; }
endef

# scan_files FOLDER,TESTBENCH,NETLISTS
define scan_files
	{ cat $(CELL_MODELS); printf '%s\n' $(1)/scan_chains_pkg.sv tests/scan/scan_shifter.sv \
	    $(3) tests/scan/$(2).sv; } > $(1)/files.f
endef

# The summary line is required besides the exit status, so a run that stops
# early fails.
# scan_sim FOLDER,TESTBENCH
define scan_sim
	$(call sim_run,$(1)/files.f,$(2),$(1)/sim.log,netlist) || { tail -30 $(1)/sim.log; exit 1; }
	@sed -n '/^chain /,$$p' $(1)/sim.log
	@grep -q '^SCAN SHIFT PASSED' $(1)/sim.log
endef

scan-sim-ingest: $(CELL_MODELS) $(INGEST_SCAN)
	@rm -rf $(CHECKS)/scan_ingest && mkdir -p $(CHECKS)/scan_ingest
	$(call write_scan_netlist,rdc_ingest,$(CHECKS)/scan_ingest/rdc_ingest.v)
	$(PYTHON) scripts/scan_chain_table.py $(INGEST_LAYOUT)/reports/scan_chains.rpt \
	    --out $(CHECKS)/scan_ingest/scan_chains_pkg.sv
	$(call scan_files,$(CHECKS)/scan_ingest,scan_shift_ingest_tb,$(CHECKS)/scan_ingest/rdc_ingest.v)
	$(call scan_sim,$(CHECKS)/scan_ingest,scan_shift_ingest_tb)

# Chains 4 to 19 run through the four partitions, so the partition's netlist
# stands in for its black box.
scan-sim-top: $(CELL_MODELS) $(INGEST_SCAN) $(TOP_SCAN)
	@rm -rf $(CHECKS)/scan_top && mkdir -p $(CHECKS)/scan_top
	$(call write_scan_netlist,rdc_ingest,$(CHECKS)/scan_top/rdc_ingest.v)
	$(call write_scan_netlist,njombe_rdc,$(CHECKS)/scan_top/njombe_rdc.v)
	$(PYTHON) scripts/scan_chain_table.py $(TOP_LAYOUT)/reports/scan_chains.rpt \
	    --partition $(INGEST_LAYOUT)/reports/scan_chains.rpt --partitions 4 \
	    --out $(CHECKS)/scan_top/scan_chains_pkg.sv
	$(call scan_files,$(CHECKS)/scan_top,scan_shift_top_tb,tb/models/fakeram_256x128.v \
	    $(CHECKS)/scan_top/rdc_ingest.v $(CHECKS)/scan_top/njombe_rdc.v)
	$(call scan_sim,$(CHECKS)/scan_top,scan_shift_top_tb)

# A partition netlist with one element of a chain skipped must fail, and the
# bench must name that chain, one cycle shorter and of the other polarity.
SELFTEST_CHAIN    := 1
SELFTEST_POSITION := 1400

scan-sim-selftest: $(CELL_MODELS) $(INGEST_SCAN)
	@rm -rf $(CHECKS)/scan_selftest && mkdir -p $(CHECKS)/scan_selftest
	$(call write_scan_netlist,rdc_ingest,$(CHECKS)/scan_selftest/rdc_ingest.v)
	$(PYTHON) scripts/scan_break_chain.py $(CHECKS)/scan_selftest/rdc_ingest.v \
	    $(INGEST_LAYOUT)/reports/scan_chains.order --chain $(SELFTEST_CHAIN) --position $(SELFTEST_POSITION) \
	    --out $(CHECKS)/scan_selftest/rdc_ingest_broken.v
	$(PYTHON) scripts/scan_chain_table.py $(INGEST_LAYOUT)/reports/scan_chains.rpt \
	    --out $(CHECKS)/scan_selftest/scan_chains_pkg.sv
	$(call scan_files,$(CHECKS)/scan_selftest,scan_shift_ingest_tb,$(CHECKS)/scan_selftest/rdc_ingest_broken.v)
	@if $(call sim_run,$(CHECKS)/scan_selftest/files.f,scan_shift_ingest_tb,$(CHECKS)/scan_selftest/sim.log,netlist); then \
	    echo "scan-sim-selftest: the broken chain passed"; exit 1; fi
	@sed -n '/^chain /,/SCAN SHIFT/p' $(CHECKS)/scan_selftest/sim.log
	@grep -q 'SCAN SHIFT FAILED: 1 of 4 chains' $(CHECKS)/scan_selftest/sim.log \
	    || { echo "scan-sim-selftest: the run failed for another reason"; tail -20 $(CHECKS)/scan_selftest/sim.log; exit 1; }
	@length=$$(sed -n 's/^ *$(SELFTEST_CHAIN) \+\([0-9]\+\) .*/\1/p' $(CHECKS)/scan_selftest/sim.log); \
	    grep -q "chain $(SELFTEST_CHAIN): scan_out\[$(SELFTEST_CHAIN)\] follows scan_in\[$(SELFTEST_CHAIN)\] by $$((length - 1)) cycles" \
	    $(CHECKS)/scan_selftest/sim.log || { echo "scan-sim-selftest: chain $(SELFTEST_CHAIN) not found one cycle short"; exit 1; }
	@echo "scan-sim-selftest: the skipped element was caught"

# ----------------------------------------------------------------------------
# Reset from an unknown state
# ----------------------------------------------------------------------------

RESET_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/AO22x2_ASAP7_75t_R.v

# The design's own RTL unless another list is given
RESET_RTL    ?= $(TOP_RTL)
RESET_INC    ?= $(TOP_INC)

# reset_files FOLDER,RTL
define reset_files
	printf '%s\n' $(addprefix +incdir+,$(RESET_INC)) $(2) $(RESET_MODELS) \
	    tests/reset/reset_xcheck_tb.sv > $(1)/files.f
endef

reset-sim:
	@rm -rf $(CHECKS)/reset && mkdir -p $(CHECKS)/reset
	$(call reset_files,$(CHECKS)/reset,$(RESET_RTL))
	$(call sim_run,$(CHECKS)/reset/files.f,reset_xcheck_tb,$(CHECKS)/reset/sim.log) \
	    || { tail -30 $(CHECKS)/reset/sim.log; exit 1; }
	@sed -n '/^Sampled /,$$p' $(CHECKS)/reset/sim.log
	@grep -q '^RESET X CHECK PASSED' $(CHECKS)/reset/sim.log

# A copy of the gather block whose record_busy flag has no reset must fail.
# The flag holds its value, so it stays unknown after the release. A register
# that loads on every cycle would not do, because a four-state if takes the
# load branch while its reset is still unknown.
BROKEN_RTL    = $(filter %/rdc_gather.sv,$(RESET_RTL))

reset-sim-selftest:
	@rm -rf $(CHECKS)/reset_selftest && mkdir -p $(CHECKS)/reset_selftest
	@test -n "$(BROKEN_RTL)" || { echo "reset-sim-selftest: no rdc_gather.sv in the RTL list"; exit 1; }
	sed "0,/record_busy *<= 1'b0;/{//d}" $(BROKEN_RTL) > $(CHECKS)/reset_selftest/$(notdir $(BROKEN_RTL))
	@! cmp -s $(BROKEN_RTL) $(CHECKS)/reset_selftest/$(notdir $(BROKEN_RTL)) \
	    || { echo "reset-sim-selftest: the edit changed nothing"; exit 1; }
	$(call reset_files,$(CHECKS)/reset_selftest,$(subst $(BROKEN_RTL),$(CHECKS)/reset_selftest/$(notdir $(BROKEN_RTL)),$(RESET_RTL)))
	@if $(call sim_run,$(CHECKS)/reset_selftest/files.f,reset_xcheck_tb,$(CHECKS)/reset_selftest/sim.log); then \
	    echo "reset-sim-selftest: the register without reset passed"; exit 1; fi
	@sed -n '/^Sampled /,/RESET X CHECK/p' $(CHECKS)/reset_selftest/sim.log
	@grep -q '^gth_win_valid  *[1-9]' $(CHECKS)/reset_selftest/sim.log \
	    || { echo "reset-sim-selftest: gth_win_valid was not found unknown"; tail -20 $(CHECKS)/reset_selftest/sim.log; exit 1; }
	@echo "reset-sim-selftest: the register without reset was caught"

# ============================================================================
# Layout checks that sign-off leaves out
# ============================================================================

.PHONY: flat-timing flat-timing-probe flat-timing-selftest hold-tt hold-tt-selftest \
        clock-check clock-check-selftest hold-buffers hold-buffers-selftest \
        vt-share vt-share-selftest flat-session probe-session tt-session clock-session buffer-session

OWN          := build/own_checks
JUDGE        := $(PYTHON) scripts/own_checks.py
PARTITIONS   := u_ing0 u_ing1 u_ing2 u_ing3
MODES        := func shift
CORNERS      := SS TT FF

# Limits
CLOCK_SKEW_PS      := 80
HIERARCHY_SKEW_PS  := 100
INSERTION_TOP      := clk_core=350 clk_out_div=420
INSERTION_BLOCK_PS := 600
HOLD_AREA_BLOCK    := 8
HOLD_AREA_TOP      := 10
SLVT_SHARE         := 25

# Repair names every buffer that it inserts for hold after this pattern
HOLD_PATTERN       := ^hold[0-9]+$$

# timing_session OUT,CORNER,SDC,NETLISTS,TOP,SPEFS[,EXTRA]
define timing_session
	@mkdir -p $(dir $(1))
	BUILD=$(dir $(1)) CORNER=$(2) SDC=$(3) NETLISTS='$(4)' TOP=$(5) SPEFS='$(6)' OUT=$(1).txt $(7) \
	    $(PNR) scripts/level_timing.tcl > $(1).log 2>&1 || { tail -20 $(1).log; rm -f $(1).txt; exit 1; }
endef

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

FLAT_NETLISTS := $(INGEST_LAYOUT)/final.v $(TOP_LAYOUT)/final.v
FLAT_SPEFS    := $(TOP_LAYOUT)/final.spef $(foreach part,$(PARTITIONS),$(part)=$(INGEST_LAYOUT)/final.spef)
FLAT_INPUTS   := $(FLAT_NETLISTS) $(INGEST_LAYOUT)/final.spef $(TOP_LAYOUT)/final.spef

# Every mode at every corner, one session each, since a session with several
# corners mixes their latencies on the divided clock. A session that fails
# leaves no results, which the judge counts as a failure.
flat-timing:
	@rm -rf $(OWN)/flat && mkdir -p $(OWN)/flat
	@if ls $(FLAT_INPUTS) > /dev/null 2>&1; then \
	    for mode in $(MODES); do for corner in $(CORNERS); do \
	        $(MAKE) --no-print-directory flat-session MODE=$$mode CORNER=$$corner || true; \
	    done; done; \
	fi
	$(JUDGE) flat-timing --results $(OWN)/flat --require $(FLAT_INPUTS) --modes $(MODES) --corners $(CORNERS)

# The top's constraints, with each partition's exceptions under its instance
# path, since the flat netlist shows the crossings inside the partitions
FLAT_SDC       = $(OWN)/flat/constraints/njombe_rdc.$(MODE).sdc

flat-session:
	$(PYTHON) scripts/flat_constraints.py --top constraints/njombe_rdc.$(MODE).sdc \
	    --block constraints/rdc_ingest.$(MODE).sdc --instances $(PARTITIONS) --out $(FLAT_SDC)
	$(call timing_session,$(OWN)/flat/$(MODE)_$(CORNER),$(CORNER),$(FLAT_SDC),$(FLAT_NETLISTS),njombe_rdc,$(FLAT_SPEFS))

# The partition alone, one level down in a wrapper, tests the sessions and the
# instance paths before the top is routed. The wrapper's ports have no wires,
# so the partition's 387 port nets stay unjoined.
PROBE_LIMITS  := --unjoined-limit 387
PROBE         := $(OWN)/probe
PROBE_SESSION  = $(call timing_session,$(1),$(2),$(PROBE)/rdc_ingest.$(3).sdc,$(INGEST_LAYOUT)/final.v $(PROBE)/rdc_probe.v,rdc_probe,$(4))

# The wrapper is written on every call, since a date would not tell a change
# of the partition's folder
.PHONY: $(PROBE)/rdc_probe.v
$(PROBE)/rdc_probe.v: $(INGEST_LAYOUT)/final.v scripts/flat_probe.py $(INGEST_SDC)
	$(PYTHON) scripts/flat_probe.py $(INGEST_LAYOUT)/final.v --sdc $(INGEST_SDC) --out $(PROBE)

flat-timing-probe: $(PROBE)/rdc_probe.v
	@rm -rf $(PROBE)/run
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	    $(MAKE) --no-print-directory probe-session MODE=$$mode CORNER=$$corner || true; \
	done; done
	$(JUDGE) flat-timing --results $(PROBE)/run --modes $(MODES) --corners $(CORNERS) $(PROBE_LIMITS)

probe-session:
	$(call PROBE_SESSION,$(PROBE)/run/$(MODE)_$(CORNER),$(CORNER),$(MODE),u_ing0=$(INGEST_LAYOUT)/final.spef)

# Without the partition's SPEF every driver is unannotated, which must fail
flat-timing-selftest: $(PROBE)/rdc_probe.v
	@rm -rf $(PROBE)/bare
	$(call PROBE_SESSION,$(PROBE)/bare/func_SS,SS,func,)
	@if $(JUDGE) flat-timing --results $(PROBE)/bare --modes func --corners SS $(PROBE_LIMITS) \
	    > $(PROBE)/bare/judge.log; then cat $(PROBE)/bare/judge.log; \
	    echo "flat-timing-selftest: the probe without parasitics passed"; exit 1; fi
	@cat $(PROBE)/bare/judge.log
	@grep -q '^FAIL  flat/func/SS/annotation' $(PROBE)/bare/judge.log \
	    || { echo "flat-timing-selftest: the run failed for another reason"; exit 1; }
	@echo "flat-timing-selftest: the missing parasitics were caught"

# ----------------------------------------------------------------------------
# Hold at TT
# ----------------------------------------------------------------------------

# Only the modes whose TT hold no sign-off run under build/ has timed on the
# present layout get a session of their own. A run counts only for the
# layout folder that it read.
SIGNOFF_RUNS  := build/signoff*
TT_LEVELS      = rdc_ingest=$(INGEST_LAYOUT)/final.def njombe_rdc=$(TOP_LAYOUT)/final.def
LEVEL_DB       = DB=$(call layout_of,$(1))/final.odb $(call block_views_of,$(1))

hold-tt:
	@rm -rf $(OWN)/hold_tt
	@for item in $(LAYOUTS); do \
	    level=$${item%%=*}; layout=$${item#*=}; \
	    [ -f $$layout/final.odb ] || continue; \
	    for mode in $$($(JUDGE) plan-tt --level $$level --layout $$layout/final.def \
	                   --signoff '$(SIGNOFF_RUNS)' --modes $(MODES)); do \
	        $(MAKE) --no-print-directory tt-session LEVEL=$$level MODE=$$mode || true; \
	    done; \
	done
	$(JUDGE) hold-tt --levels $(TT_LEVELS) --signoff '$(SIGNOFF_RUNS)' --modes $(MODES) --results $(OWN)/hold_tt

tt-session:
	$(call timing_session,$(OWN)/hold_tt/$(LEVEL)/$(MODE)_TT,TT,constraints/$(LEVEL).$(MODE).sdc,,,$(call layout_of,$(LEVEL))/final.spef,$(call LEVEL_DB,$(LEVEL)) SIDES=min)

# With no sign-off run to lean on and a hold margin of 100 ps, the partition
# must fail
hold-tt-selftest:
	@rm -rf $(OWN)/hold_tt_selftest
	$(MAKE) --no-print-directory tt-session LEVEL=rdc_ingest MODE=func OWN=$(OWN)/hold_tt_selftest
	@mv $(OWN)/hold_tt_selftest/hold_tt/rdc_ingest $(OWN)/hold_tt_selftest/rdc_ingest
	@if $(JUDGE) hold-tt --levels rdc_ingest=$(INGEST_LAYOUT)/final.def --signoff $(OWN)/hold_tt_selftest/none \
	    --modes func --results $(OWN)/hold_tt_selftest --hold-least 100 > $(OWN)/hold_tt_selftest/judge.log; then \
	    cat $(OWN)/hold_tt_selftest/judge.log; echo "hold-tt-selftest: a 100 ps margin passed"; exit 1; fi
	@cat $(OWN)/hold_tt_selftest/judge.log
	@grep -q '^FAIL  hold_tt/rdc_ingest/func ' $(OWN)/hold_tt_selftest/judge.log \
	    || { echo "hold-tt-selftest: the run failed for another reason"; exit 1; }
	@echo "hold-tt-selftest: the raised margin was caught"

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

# The partition is read from its database. The top is read flat, with the
# partition's netlist in each instance, so that clk_core is seen across both.
CLOCK_LEVELS  := rdc_ingest=$(OWN)/clocks/rdc_ingest.txt njombe_rdc=$(OWN)/clocks/njombe_rdc.txt
CLOCK_LIMITS  := --skew $(CLOCK_SKEW_PS) --flat njombe_rdc --block-pattern 'u_ing[0-9]+/' \
                 --block-insertion $(INSERTION_BLOCK_PS) --across-skew $(HIERARCHY_SKEW_PS) \
                 --insertion rdc_ingest:clk_core=$(INSERTION_BLOCK_PS) rdc_ingest:clk_ing=$(INSERTION_BLOCK_PS) \
                 $(addprefix njombe_rdc:,$(INSERTION_TOP))

clock-check:
	@rm -rf $(OWN)/clocks && mkdir -p $(OWN)/clocks
	@if [ -f $(INGEST_LAYOUT)/final.odb ]; then \
	    $(MAKE) --no-print-directory clock-session LEVEL=rdc_ingest \
	        SETTINGS="DB=$(INGEST_LAYOUT)/final.odb SPEFS=$(INGEST_LAYOUT)/final.spef" || true; \
	fi
	@if ls $(FLAT_INPUTS) > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory clock-session LEVEL=njombe_rdc \
	        SETTINGS="NETLISTS='$(FLAT_NETLISTS)' TOP=njombe_rdc SPEFS='$(FLAT_SPEFS)'" || true; \
	fi
	$(JUDGE) clock-check --levels $(CLOCK_LEVELS) $(CLOCK_LIMITS)

clock-session:
	BUILD=$(OWN)/clocks CORNER=SS SDC=constraints/$(LEVEL).func.sdc OUT=$(OWN)/clocks/$(LEVEL).txt $(SETTINGS) \
	    $(PNR) scripts/clock_latency.tcl > $(OWN)/clocks/$(LEVEL).log 2>&1 \
	    || { tail -20 $(OWN)/clocks/$(LEVEL).log; rm -f $(OWN)/clocks/$(LEVEL).txt; exit 1; }

# A skew limit of 10 ps must fail the partition
clock-check-selftest:
	@test -f $(OWN)/clocks/rdc_ingest.txt || { echo "clock-check-selftest: run clock-check first"; exit 1; }
	@if $(JUDGE) clock-check --levels rdc_ingest=$(OWN)/clocks/rdc_ingest.txt \
	    $(subst --skew $(CLOCK_SKEW_PS),--skew 10,$(CLOCK_LIMITS)) > $(OWN)/clocks/selftest.log; then \
	    cat $(OWN)/clocks/selftest.log; echo "clock-check-selftest: a 10 ps skew limit passed"; exit 1; fi
	@cat $(OWN)/clocks/selftest.log
	@grep -q '^FAIL  skew/rdc_ingest/' $(OWN)/clocks/selftest.log \
	    || { echo "clock-check-selftest: the run failed for another reason"; exit 1; }
	@echo "clock-check-selftest: the lowered skew limit was caught"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Each buffer's worst hold path is taken at FF, in both modes, so that the
# scan paths that functional mode holds off are found too. The report of
# each level, build/own_checks/hold_buffers/LEVEL/hold_buffers.rpt, lists
# every buffer with its path.
HOLD_LEVELS   := rdc_ingest=$(HOLD_AREA_BLOCK) njombe_rdc=$(HOLD_AREA_TOP)

hold-buffers:
	@rm -rf $(OWN)/hold_buffers
	@for item in $(LAYOUTS); do \
	    level=$${item%%=*}; layout=$${item#*=}; \
	    [ -f $$layout/final.odb ] || continue; \
	    for mode in $(MODES); do \
	        $(MAKE) --no-print-directory buffer-session LEVEL=$$level MODE=$$mode || true; \
	    done; \
	done
	$(JUDGE) hold-buffers --levels $(HOLD_LEVELS) --results $(OWN)/hold_buffers --pattern '$(HOLD_PATTERN)'

buffer-session:
	@mkdir -p $(OWN)/hold_buffers/$(LEVEL)
	BUILD=$(OWN)/hold_buffers/$(LEVEL) CORNER=FF SDC=constraints/$(LEVEL).$(MODE).sdc SPEFS=$(call layout_of,$(LEVEL))/final.spef \
	    HOLD_PATTERN='$(HOLD_PATTERN)' OUT=$(OWN)/hold_buffers/$(LEVEL)/$(MODE).txt $(call LEVEL_DB,$(LEVEL)) \
	    $(PNR) scripts/hold_buffers.tcl > $(OWN)/hold_buffers/$(LEVEL)/$(MODE).log 2>&1 \
	    || { tail -20 $(OWN)/hold_buffers/$(LEVEL)/$(MODE).log; rm -f $(OWN)/hold_buffers/$(LEVEL)/$(MODE).txt; exit 1; }

# A limit of 1% must fail the partition
hold-buffers-selftest:
	@test -f $(OWN)/hold_buffers/rdc_ingest/func.txt || { echo "hold-buffers-selftest: run hold-buffers first"; exit 1; }
	@if $(JUDGE) hold-buffers --levels rdc_ingest=1 --results $(OWN)/hold_buffers --pattern '$(HOLD_PATTERN)' \
	    > $(OWN)/hold_buffers/selftest.log; then \
	    cat $(OWN)/hold_buffers/selftest.log; echo "hold-buffers-selftest: a 1% limit passed"; exit 1; fi
	@cat $(OWN)/hold_buffers/selftest.log
	@grep -q '^FAIL  hold_buffers/rdc_ingest/area' $(OWN)/hold_buffers/selftest.log \
	    || { echo "hold-buffers-selftest: the run failed for another reason"; exit 1; }
	@echo "hold-buffers-selftest: the lowered limit was caught"

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

VT_LEVELS      = rdc_ingest=$(INGEST_LAYOUT)/final.v njombe_rdc=$(TOP_LAYOUT)/final.v

vt-share:
	$(JUDGE) vt-share --netlists $(VT_LEVELS) --limit $(SLVT_SHARE)

# A copy of the partition's netlist with every RVT cell swapped to SLVT must fail
vt-share-selftest:
	@mkdir -p $(OWN)/vt_selftest
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(INGEST_LAYOUT)/final.v > $(OWN)/vt_selftest/final.v
	@if $(JUDGE) vt-share --netlists rdc_ingest=$(OWN)/vt_selftest/final.v --limit $(SLVT_SHARE) \
	    > $(OWN)/vt_selftest/judge.log; then \
	    cat $(OWN)/vt_selftest/judge.log; echo "vt-share-selftest: the swapped netlist passed"; exit 1; fi
	@cat $(OWN)/vt_selftest/judge.log
	@grep -q '^FAIL  vt_share/rdc_ingest ' $(OWN)/vt_selftest/judge.log \
	    || { echo "vt-share-selftest: the run failed for another reason"; exit 1; }
	@echo "vt-share-selftest: the swapped netlist was caught"

# ----------------------------------------------------------------------------
# Drop-in start
# ----------------------------------------------------------------------------

.PHONY: frozen-start frozen-start-selftest

# The frozen check reads release 1.3's outline, rows, placed cells and pins
# from build/start. The committed starts are compressed, and are expanded
# every time, since a date says nothing about their content.
FROZEN_STARTS := rdc_ingest njombe_rdc

frozen-start:
	@mkdir -p build/start
	@for level in $(FROZEN_STARTS); do \
	    gunzip -c signoff/start/$$level.def.gz > build/start/$$level.def.part \
	        && mv build/start/$$level.def.part build/start/$$level.def \
	        || { echo "frozen-start: signoff/start/$$level.def.gz did not expand"; exit 1; }; \
	    echo "frozen-start: build/start/$$level.def"; \
	done

frozen-start-selftest:
	$(PYTHON) scripts/frozen_start.py --self-test
