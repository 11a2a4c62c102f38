# ============================================================================
# tools.mk  Commands and options of the design tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYN          := gatesyn
SYN_SCRIPT   := tools/synth.tcl
SYN_VERSION  := $(shell $(SYN) --version 2>/dev/null)

# Cells that synthesis must not use. The first two patterns follow the
# platform, which bars them to ease congestion.
SYN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Clock gate for inferred gating, empty for none
SYN_CLOCK_GATE :=

# synth TOP,OUT,RTL,SDC,BLACKBOXES,INCLUDES
define synth
	@echo "synthesis of $(1) into $(2)"
	@mkdir -p $(2)
	@rm -rf $(2)/stages $(2)/hints
	@TOP='$(1)' OUT='$(2)' RTL='$(3)' SDC='$(4)' BLACKBOXES='$(5)' INCLUDES='$(6)' \
	DEFINES='$(DEFINES)' LIBS='$(SLOW_LIBS)' LEFS='$(LEFS)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' SDC_DIR='$(SIGNOFF_DIR)' THREADS='$(THREADS)' \
	DONT_USE='$(SYN_DONT_USE)' CLOCK_GATE='$(SYN_CLOCK_GATE)' \
	$(SYN) $(SYN_SCRIPT) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@grep -E 'SDC-00[0-9]|FLOW-04[0-2]|PROOF-001' $(2)/synth.log || true
	@! grep -q 'SDC-002' $(2)/synth.log || { rm -f $(2)/synth.v; echo "$(4): a constraint failed, see SDC-002 above"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR          := laypnr -exit -no_init -threads $(THREADS)
PNR_VERSION  := $(shell laypnr --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM          := poppy sim
SIM_VERSION  := $(shell poppy --version 2>/dev/null)

# sim_run FILE_LIST,TOP,LOG,NETLIST
# Four-state run from X. A netlist run (NETLIST not empty) leaves out the
# cells' specify blocks, which hold only zero delays and checks.
define sim_run
	$(SIM) -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(if $(4),-nospecify) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

LEC          := eqcheck
LEC_VERSION  := $(shell $(LEC) --version 2>/dev/null)
LEC_BUDGET_S := 3600

# lec_job FOLDER,TOP,CLOCKS,CONSTANTS writes the job that proves
# FOLDER/in/synth.v against the reference FOLDER/in/ref.v. The checker refuses
# inputs in its working folder and paths through links, so the inputs sit one
# folder below a real working folder.
define lec_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(4)}"; \
	  echo "hints: ['in/hints']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: lec.log"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(LEC_BUDGET_S)"; } > $(1)/job.yaml
endef

# lec_run OUT,TOP,RTL,NETLIST,HINTS,CLOCKS,CONSTANTS,REMOVED_PORTS,INCLUDES
define lec_run
	@echo "equivalence of $(4) against the RTL of $(2)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYN) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	    $(foreach define,$(DEFINES),-D $(define)) $(foreach dir,$(9),-I $(dir)) -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	@cp $(4) $(1)/in/synth.v
	@cp -r $(5) $(1)/in/hints
	@$(call lec_job,$(1),$(2),$(6),$(7))
	@cd $$(realpath $(1)) && $(LEC) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|ERROR|error' run.log | tail -5; exit $$status
endef
