# ============================================================================
# checks.mk  Own checks that the sign-off command does not make
# ============================================================================

.PHONY: scan-sim-ingest scan-sim-top scan-sim-selftest reset-sim reset-sim-selftest

CHECKS       := build/checks_sim
STDCELL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS  := $(CHECKS)/cells/cells.f

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The checks read the placed databases as they are and never start a layout
# stage. A missing database or chain report stops make here.
INGEST_SCAN  := $(INGEST)/place.odb $(INGEST)/reports/scan_chains.rpt $(INGEST)/reports/scan_chains.order
TOP_SCAN     := $(TOP)/place.odb $(TOP)/reports/scan_chains.rpt

$(CELL_MODELS): scripts/sim_cells.sh $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*.v)
	bash scripts/sim_cells.sh $(STDCELL_DIR) $(dir $@)

# write_scan_netlist LEVEL,NETLIST
define write_scan_netlist
	LEVEL=$(1) BUILD=build/$(1) OUT=$(2) THREADS=$(THREADS) \
	    $(PNR) flow/common/write_scan_netlist.tcl > $(basename $(2)).log 2>&1 \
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
	$(PYTHON) scripts/scan_chain_table.py $(INGEST)/reports/scan_chains.rpt \
	    --out $(CHECKS)/scan_ingest/scan_chains_pkg.sv
	$(call scan_files,$(CHECKS)/scan_ingest,scan_shift_ingest_tb,$(CHECKS)/scan_ingest/rdc_ingest.v)
	$(call scan_sim,$(CHECKS)/scan_ingest,scan_shift_ingest_tb)

# Chains 4 to 19 run through the four partitions, so the partition's netlist
# stands in for its black box.
scan-sim-top: $(CELL_MODELS) $(INGEST_SCAN) $(TOP_SCAN)
	@rm -rf $(CHECKS)/scan_top && mkdir -p $(CHECKS)/scan_top
	$(call write_scan_netlist,rdc_ingest,$(CHECKS)/scan_top/rdc_ingest.v)
	$(call write_scan_netlist,njombe_rdc,$(CHECKS)/scan_top/njombe_rdc.v)
	$(PYTHON) scripts/scan_chain_table.py $(TOP)/reports/scan_chains.rpt \
	    --partition $(INGEST)/reports/scan_chains.rpt --partitions 4 \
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
	    $(INGEST)/reports/scan_chains.order --chain $(SELFTEST_CHAIN) --position $(SELFTEST_POSITION) \
	    --out $(CHECKS)/scan_selftest/rdc_ingest_broken.v
	$(PYTHON) scripts/scan_chain_table.py $(INGEST)/reports/scan_chains.rpt \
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

# reset_files FOLDER,RTL
define reset_files
	printf '%s\n' $(addprefix +incdir+,$(TOP_INC)) $(2) $(RESET_MODELS) \
	    tests/reset/reset_xcheck_tb.sv > $(1)/files.f
endef

reset-sim:
	@rm -rf $(CHECKS)/reset && mkdir -p $(CHECKS)/reset
	$(call reset_files,$(CHECKS)/reset,$(TOP_RTL))
	$(call sim_run,$(CHECKS)/reset/files.f,reset_xcheck_tb,$(CHECKS)/reset/sim.log) \
	    || { tail -30 $(CHECKS)/reset/sim.log; exit 1; }
	@sed -n '/^Sampled /,$$p' $(CHECKS)/reset/sim.log
	@grep -q '^RESET X CHECK PASSED' $(CHECKS)/reset/sim.log

# A copy of the gather block whose record_busy flag has no reset must fail.
# The flag holds its value, so it stays unknown after the release. A register
# that loads on every cycle would not do, because a four-state if takes the
# load branch while its reset is still unknown.
BROKEN_RTL   := rtl/top/rdc_gather.sv

reset-sim-selftest:
	@rm -rf $(CHECKS)/reset_selftest && mkdir -p $(CHECKS)/reset_selftest
	sed "0,/record_busy *<= 1'b0;/{//d}" $(BROKEN_RTL) > $(CHECKS)/reset_selftest/$(notdir $(BROKEN_RTL))
	@! cmp -s $(BROKEN_RTL) $(CHECKS)/reset_selftest/$(notdir $(BROKEN_RTL)) \
	    || { echo "reset-sim-selftest: the edit changed nothing"; exit 1; }
	$(call reset_files,$(CHECKS)/reset_selftest,$(subst $(BROKEN_RTL),$(CHECKS)/reset_selftest/$(notdir $(BROKEN_RTL)),$(TOP_RTL)))
	@if $(call sim_run,$(CHECKS)/reset_selftest/files.f,reset_xcheck_tb,$(CHECKS)/reset_selftest/sim.log); then \
	    echo "reset-sim-selftest: the register without reset passed"; exit 1; fi
	@sed -n '/^Sampled /,/RESET X CHECK/p' $(CHECKS)/reset_selftest/sim.log
	@grep -q '^gth_win_valid  *[1-9]' $(CHECKS)/reset_selftest/sim.log \
	    || { echo "reset-sim-selftest: gth_win_valid was not found unknown"; tail -20 $(CHECKS)/reset_selftest/sim.log; exit 1; }
	@echo "reset-sim-selftest: the register without reset was caught"
