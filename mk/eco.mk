# ============================================================================
# eco.mk  Patched sources of the functional change
# ============================================================================

.PHONY: eco-src

# The released RTL and testbench stay as they are. Each copy below holds
# rtl/, tb/, tests/ and model/ with part of the patch list applied, in
# order: the tests alone on the released RTL, the window compare alone, the
# RTL of release 1.2 with the tests, and all.
ECO          := build/eco
ECO_SERIES   := $(shell cat eco/series)
ECO_PATCHES  := $(addprefix eco/,$(ECO_SERIES))
ECO_TESTS    := tests.patch
ECO_R17      := r17_window_width.patch
ECO_K8       := k8_untrained_header.patch k8_handoff_model.patch
ECO_TREES    := rtl tb tests model

# A copy is made anew in a scratch folder on every call, and only the files
# whose content differs are written into the copy, so that runs reading it
# meanwhile never see a file missing. Later stages compare content, not
# dates.
# eco_copy FOLDER,PATCHES
define eco_copy
	@rm -rf $(1).new && mkdir -p $(1).new $(1)
	@cp -r $(ECO_TREES) $(1).new/
	@for file in $(2); do \
	    patch -s -p1 -d $(1).new --no-backup-if-mismatch < eco/$$file || { echo "eco: $$file does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(1).new/ $(1)/
	@rm -rf $(1).new
endef

eco-src:
	$(call eco_copy,$(ECO)/src,$(ECO_SERIES))
	$(call eco_copy,$(ECO)/tests_only,$(filter $(ECO_TESTS),$(ECO_SERIES)))
	$(call eco_copy,$(ECO)/r17_only,$(ECO_R17))
	$(call eco_copy,$(ECO)/release_1_2,$(filter-out $(ECO_K8),$(ECO_SERIES)))

# ----------------------------------------------------------------------------
# Testbench runs of the change
# ----------------------------------------------------------------------------

.PHONY: eco-shown eco-wide eco-resets eco-race-at-once eco-equiv-r17

# The runs take the top's sources and the testbench from a copy. A copy
# named on the command line, such as ECO_WIDE_ON=build/eco/release_1_2,
# shows that a check fails on a wrong input.
ECO_RUNS      := $(ECO)/runs
ECO_BENCH     := tb/rdc_tb_pkg.sv tb/njombe_rdc_tb.sv
ECO_MODELS    := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/AO22x2_ASAP7_75t_R.v
ECO_SHOWN_ON  := $(ECO)/tests_only
ECO_R12_ON    := $(ECO)/release_1_2
ECO_WIDE_ON   := $(ECO)/src
ECO_RESETS_ON := $(ECO)/src

# eco_run COPY,BITMAP_GATES,TEST,OUTCOME,ERROR,ONLY
# OUTCOME pass needs the line BENCH PASS. OUTCOME fail needs BENCH FAIL with
# an error line that matches ERROR, and with ONLY given every error line shown
# must match ONLY, so a run that fails for another reason, or does not run,
# fails the check.
define eco_run
	@mkdir -p $(ECO_RUNS)
	@run=$(ECO_RUNS)/$(notdir $(1))_$(2)_$(3); \
	printf '%s\n' +define+RDC_BITMAP_GATES=$(2) $(addprefix +incdir+$(1)/,$(TOP_INC)) $(addprefix $(1)/,$(TOP_RTL)) \
	    $(ECO_MODELS) $(addprefix $(1)/,$(ECO_BENCH)) +test=$(3) > $$run.f; \
	$(call sim_run,$$run.f,njombe_rdc_tb,$$run.log); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$run.log | tail -1); \
	echo "$(3) at BITMAP_GATES = $(2) on $(1): $${verdict:-no verdict}, expected $(4)"; \
	grep -E '^ERROR' $$run.log | head -$(if $(6),40,3); \
	if [ '$(4)' = pass ]; then \
	    [ "$$verdict" = 'BENCH PASS' ]; \
	else \
	    grep $(if $(6),-q) -m1 -E '^ERROR .*$(5)' $$run.log && [[ "$$verdict" == 'BENCH FAIL '*' errors' ]] \
	    && { [ -z '$(6)' ] || ! grep -E '^ERROR [0-9.]+ ns: ' $$run.log | grep -q -v -E '^ERROR [0-9.]+ ns: ($(6))$$'; }; \
	fi || { echo "eco: $(3) at BITMAP_GATES = $(2) did not $(4) as expected, see $$run.log"; exit 1; }
endef

# Errors of the release 1.2 rule, under which every header reclaims a set
# that holds a window two or more back. The header of window 3 after a
# short gate clears window 1's later records and closes its requests, and
# at once after window 1's last beat it discards a gate of window 1 that is
# still open. A header of window 2 without training data, after short gates
# or an ingest reset, closes window 0 early.
ECO_RECLAIMED    := window 1 gate [0-7] bitmap 0{32} dropped 0$(comma) expected [0-9a-f]{32} dropped 0
ECO_CLOSED       := request w1 g[0-7] b[0-9]+ o[01] i[0-3] closed$(comma) window 1 readable
ECO_RECLAIM_ONLY := $(ECO_RECLAIMED)|$(ECO_CLOSED)|gate [0-9]+ stored 0{32}$(comma) scale 02ab floor 4096 keeps [0-9a-f]{32}
ECO_DISCARDED    := window 1 not announced after its gates ended
ECO_DISCARD_ONLY := $(ECO_DISCARDED)|bench: window 1 stored no cell to read|window 3 sent records$(comma) and none of its headers had training data|records of window 3$(comma) whose headers had no training data and found its set in use|request w3 g[0-7] b[0-9]+ o[01] i[0-3] not closed \(kept [01]\)$(comma) window 3 not readable
ECO_EARLY_CLOSED := request w0 g[0-7] b[0-9]+ o[01] i[0-3] closed$(comma) window 0 readable
ECO_LOST_ONLY    := $(ECO_RECLAIMED)|$(ECO_EARLY_CLOSED)|window 1 gate [0-7] record shows 0{32}$(comma) not what the window stored|bench: header of gate [0-9]+ did not reach the top while window 1 sent its records

# New runs on the released RTL and on the RTL of release 1.2. The early end
# loses a kept bin 127, the window compare fails after the wrap at
# BITMAP_GATES = 16, and the race at 8 has the requests for window 1 closed
# by the header after the short gate. On the RTL of release 1.2 each run
# with a short gate before the next window fails at 8, and at 16 where both
# gates of a port end early before it. The ingest resets fail at both sizes,
# the skip passes, and so do the core resets but where a failure comes
# before them. The pause after two headers without training data passes at
# 16, because under the rule of release 1.2 the first of them takes the set.
eco-shown: eco-src
	$(call eco_run,$(ECO_SHOWN_ON),8,early_end,fail,kept bin 127 before an early end)
	$(call eco_run,$(ECO_SHOWN_ON),8,race,fail,$(ECO_CLOSED),$(ECO_CLOSED))
	$(call eco_run,$(ECO_SHOWN_ON),16,race,pass)
	$(call eco_run,$(ECO_SHOWN_ON),16,wrap,fail,stored [0-9a-f]+$(comma) scale 02ab)
	$(call eco_run,$(ECO_R12_ON),8,race_at_once,fail,$(ECO_RECLAIMED),$(ECO_RECLAIM_ONLY))
	$(call eco_run,$(ECO_R12_ON),16,race_at_once,pass)
	$(call eco_run,$(ECO_R12_ON),8,all_short,fail,$(ECO_DISCARDED),$(ECO_DISCARD_ONLY))
	$(call eco_run,$(ECO_R12_ON),16,all_short,fail,$(ECO_DISCARDED),$(ECO_DISCARD_ONLY))
	$(call eco_run,$(ECO_R12_ON),8,short_pause,fail,$(ECO_CLOSED),$(ECO_CLOSED))
	$(call eco_run,$(ECO_R12_ON),16,short_pause,pass)
	$(call eco_run,$(ECO_R12_ON),16,short_pause_wide,pass)
	$(call eco_run,$(ECO_R12_ON),8,skip_short,pass)
	$(call eco_run,$(ECO_R12_ON),16,skip_short,pass)
	$(call eco_run,$(ECO_R12_ON),8,ingest_resets,fail,$(ECO_EARLY_CLOSED),$(ECO_EARLY_CLOSED))
	$(call eco_run,$(ECO_R12_ON),16,ingest_resets,fail,$(ECO_EARLY_CLOSED),$(ECO_EARLY_CLOSED))
	$(call eco_run,$(ECO_R12_ON),8,lost_records,fail,$(ECO_RECLAIMED),$(ECO_LOST_ONLY))
	$(call eco_run,$(ECO_R12_ON),16,lost_records,fail,$(ECO_RECLAIMED),$(ECO_LOST_ONLY))
	$(call eco_run,$(ECO_R12_ON),8,race_at_once_core,pass)
	$(call eco_run,$(ECO_R12_ON),8,short_pause_core,pass)
	$(call eco_run,$(ECO_R12_ON),8,skip_short_core,pass)
	$(call eco_run,$(ECO_R12_ON),8,ingest_resets_core,pass)
	$(call eco_run,$(ECO_R12_ON),16,race_at_once_core,pass)
	$(call eco_run,$(ECO_R12_ON),16,short_pause_core,pass)
	$(call eco_run,$(ECO_R12_ON),16,skip_short_core,pass)
	$(call eco_run,$(ECO_R12_ON),16,ingest_resets_core,pass)
	$(call eco_run,$(ECO_R12_ON),8,all_short_core,fail,$(ECO_DISCARDED),$(ECO_DISCARDED))
	$(call eco_run,$(ECO_R12_ON),16,all_short_core,fail,$(ECO_DISCARDED),$(ECO_DISCARDED))
	$(call eco_run,$(ECO_R12_ON),8,lost_records_core,fail,$(ECO_EARLY_CLOSED),$(ECO_EARLY_CLOSED))
	$(call eco_run,$(ECO_R12_ON),16,lost_records_core,fail,$(ECO_EARLY_CLOSED),$(ECO_EARLY_CLOSED))

# The sign-off bench runs at BITMAP_GATES = 8 alone, so the patched copy
# runs the new sequences here at 16. At 8 the sign-off bench carries every
# one of them inside an existing run, all_short as the configuration race
# at once in config, so all_short also runs here at 8 as its own sequence.
# short_pause_wide runs at 16 alone, since at 8 it is short_pause.
eco-wide: eco-src
	$(call eco_run,$(ECO_WIDE_ON),16,race,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,wrap,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,early_end,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,race_at_once,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,all_short,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,short_pause,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,short_pause_wide,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,skip_short,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,ingest_resets,pass)
	$(call eco_run,$(ECO_WIDE_ON),16,lost_records,pass)
	$(call eco_run,$(ECO_WIDE_ON),8,all_short,pass)

# Every run of the change with a core reset at the point that matters in
# it, at both sizes. The block has no reset of the output domain alone,
# since rst_core_n resets it together with the core domain.
eco-resets: eco-src
	$(call eco_run,$(ECO_RESETS_ON),8,race_at_once_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),8,short_pause_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),8,all_short_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),8,skip_short_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),8,ingest_resets_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),8,lost_records_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),16,race_at_once_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),16,short_pause_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),16,all_short_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),16,skip_short_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),16,ingest_resets_core,pass)
	$(call eco_run,$(ECO_RESETS_ON),16,lost_records_core,pass)

# The configuration race as first planned, with the gate after the short
# one sent at once, then a short gate before the next window at the spread
# bound. At BITMAP_GATES = 8 the header after the short gate is of window 3
# and reaches the top while window 1's records go out, or some 300 ns after
# them. It has no training data, so window 1 stays readable and is read
# whole. On the RTL of release 1.2 the header reclaims window 1's set, so
# the later records carry cleared bitmaps and the requests are closed. At
# 16 the header is of the full gates' window plus one, and the run passes on
# both. ECO_AT_ONCE_ON=build/eco/src shows that the check fails on a wrong
# input.
ECO_AT_ONCE_TEST := race_at_once
ECO_AT_ONCE_ON   := $(ECO)/release_1_2

eco-race-at-once: eco-src
	$(call eco_run,$(ECO)/src,8,$(ECO_AT_ONCE_TEST),pass)
	$(call eco_run,$(ECO)/src,16,$(ECO_AT_ONCE_TEST),pass)
	$(call eco_run,$(ECO_AT_ONCE_ON),8,$(ECO_AT_ONCE_TEST),fail,$(ECO_RECLAIMED),$(ECO_RECLAIM_ONLY))
	$(call eco_run,$(ECO_AT_ONCE_ON),16,$(ECO_AT_ONCE_TEST),pass)

# ----------------------------------------------------------------------------
# Equivalence of the window compare at the released size
# ----------------------------------------------------------------------------

# The checker compares RTL with a netlist, so the copy with the window
# compare alone is synthesized first. The released RTL is proved against
# that netlist, and the netlist against the copy's own RTL.
ECO_EQUIV    := $(ECO)/equiv_r17
ECO_EQUIV_ON := $(ECO)/r17_only
ECO_EQUIV_RTL = $(addprefix $(ECO_EQUIV_ON)/,$(INGEST_RTL))

eco-equiv-r17: DEFINES := RDC_BITMAP_GATES=8
eco-equiv-r17: eco-src
	@rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)
	$(call synth,rdc_ingest,$(ECO_EQUIV)/synth,$(ECO_EQUIV_RTL),constraints/rdc_ingest.func.sdc,,$(addprefix $(ECO_EQUIV_ON)/,$(INGEST_INC)))
	@echo "released RTL against the netlist of $(ECO_EQUIV_ON)"
	$(call lec_run,$(ECO_EQUIV)/released,rdc_ingest,$(INGEST_RTL),$(ECO_EQUIV)/synth/synth.v,$(ECO_EQUIV)/synth/hints,clk_ing$(comma) clk_core,scan_en: 0,,$(INGEST_INC))
	@echo "$(ECO_EQUIV_ON) against its own netlist"
	$(call lec_run,$(ECO_EQUIV)/own,rdc_ingest,$(ECO_EQUIV_RTL),$(ECO_EQUIV)/synth/synth.v,$(ECO_EQUIV)/synth/hints,clk_ing$(comma) clk_core,scan_en: 0,,$(addprefix $(ECO_EQUIV_ON)/,$(INGEST_INC)))

# ----------------------------------------------------------------------------
# Handoff model of the change
# ----------------------------------------------------------------------------

.PHONY: eco-model

# The first gate after a reset has no training data, so at three windows no
# set that can be reclaimed ever holds a cell. A third run therefore takes
# four windows at two partitions. Three partitions at four windows pass in
# about 240 s, too close to the limit.
ECO_MODEL_RUNS   := $(filter handoff%,$(MODEL_RUNS)) \
                    handoff_reclaim:handoff:PARTS=2,WINDOWS=4,SLOTS=2
ECO_MODEL_BROKEN := $(filter handoff%,$(MODEL_BROKEN)) \
                    handoff_untrained_reclaim:handoff:BUG_UNTRAINED_RECLAIM=1 \
                    handoff_no_passed:handoff:BUG_NO_PASSED=1

eco-model: MODEL_SRC   := $(ECO)/src/model/murphi
eco-model: MODEL_BUILD := $(ECO)/model
eco-model: eco-src
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(ECO_MODEL_RUNS),$(call model_run,$(run),pass))
	$(foreach run,$(ECO_MODEL_BROKEN),$(call model_run,$(run),fail))
