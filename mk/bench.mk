# ============================================================================
# bench.mk  Testbench runs at BITMAP_GATES = 16
# ============================================================================

# The sign-off bench runs the design at its own size of 8 gates. The runs
# below take the same RTL and testbench at 16.
BENCH_RUNS   ?= build/bench_wide
BENCH_GATES  ?= 16
BENCH_FILES  := tb/rdc_tb_pkg.sv tb/njombe_rdc_tb.sv
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/AO22x2_ASAP7_75t_R.v

# Early ends, headers without training data and core resets after them, the
# core reset run with its two windows made readable by one ingest reset, and
# the function faults of release 2.1: configurations on consecutive beats, a
# window reclaimed before its first record, and an ingest reset just after a
# gate header, or while the header of a partition's first gate of a window is
# on its way out of the partition
WIDE_TESTS   := early_end race wrap race_at_once all_short short_pause short_pause_wide \
                skip_short ingest_resets lost_records race_at_once_core short_pause_core \
                all_short_core skip_short_core ingest_resets_core lost_records_core \
                reset_core config_pair reclaim_unsent reset_after_header reset_first_gate
WIDE_TARGETS := $(addprefix bench-wide-,$(WIDE_TESTS))

.PHONY: bench-wide $(WIDE_TARGETS)

# bench_run GATES,TEST
# A run passes on an exit status of 0 with BENCH PASS as its last verdict
# and no BENCH FAIL, so a run that stops early or does not build fails.
define bench_run
	@mkdir -p $(BENCH_RUNS)
	@run=$(BENCH_RUNS)/$(2)_$(1); \
	printf '%s\n' +define+RDC_BITMAP_GATES=$(1) $(addprefix +incdir+,$(TOP_INC)) $(TOP_RTL) \
	    $(BENCH_MODELS) $(BENCH_FILES) +test=$(2) > $$run.f; \
	$(call sim_run,$$run.f,njombe_rdc_tb,$$run.log); \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$run.log | tail -1); \
	echo "$(2) at BITMAP_GATES = $(1): $${verdict:-no verdict}"; \
	grep -E '^ERROR' $$run.log | head -3; \
	[ $$status -eq 0 ] && [ "$$verdict" = 'BENCH PASS' ] && ! grep -q '^BENCH FAIL' $$run.log \
	    || { echo "bench: $(2) at BITMAP_GATES = $(1) failed, see $$run.log"; exit 1; }
endef

bench-wide: $(WIDE_TARGETS)

$(WIDE_TARGETS): bench-wide-%:
	$(call bench_run,$(BENCH_GATES),$*)

# The design's bench is held to twelve runs by the sign-off command, so these
# tests run at the shipped size in the second bench and here as well
.PHONY: bench-shipped

bench-shipped:
	$(MAKE) --no-print-directory bench-wide BENCH_GATES=8 BENCH_RUNS=build/bench_shipped
