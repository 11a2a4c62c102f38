# ============================================================================
# model.mk  Murphi model checks of the handoff and gather protocols
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_CFLAGS  := -O2 -mcx16 -std=gnu11

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is name:model:constant=value,... and the constants replace the
# values in the model file. The clean runs must find no error, the broken
# runs must each give a counterexample.
#
# The first gate after a reset has no training data, so at three windows no
# set that a header can reclaim ever holds a cell. The reclaim run therefore
# takes four windows at two partitions, since three partitions at four
# windows take about 240 s, too close to the time limit.
MODEL_RUNS    := handoff:handoff: \
                 handoff_pool:handoff:PARTS=2,SLOTS=2 \
                 handoff_reclaim:handoff:PARTS=2,WINDOWS=4,SLOTS=2 \
                 gather:gather: \
                 config:config:

# Header rule of release 1.2, and no delivery of a discarded header's gate
MODEL_SHOWN   := handoff_untrained_reclaim:handoff:BUG_UNTRAINED_RECLAIM=1 \
                 handoff_no_passed:handoff:BUG_NO_PASSED=1

MODEL_BROKEN  := handoff_keep_open:handoff:BUG_KEEP_OPEN=1 \
                 handoff_no_guard:handoff:BUG_NO_GUARD=1 \
                 handoff_late_open:handoff:BUG_LATE_OPEN=1 \
                 gather_no_recheck:gather:BUG_NO_RECHECK=1 \
                 gather_short_gen:gather:GEN_MOD=2 \
                 gather_no_guard:gather:BUG_NO_GUARD=1 \
                 config_decide_early:config:BUG_DECIDE_EARLY=1 \
                 config_replace_used:config:BUG_REPLACE_USED=1 \
                 $(MODEL_SHOWN)

# $(1) run spec, $(2) expected outcome (pass or fail), $(3) trace to print
# the whole counterexample rather than its error line
define model_run
	@set -- $(subst :, ,$(1)) ; name=$$1 ; out=$(MODEL_BUILD)/$$1 ; edits="-e s/x/x/" ; \
	  for kv in $$(echo "$$3" | tr ',' ' ') ; do \
	    edits="$$edits -e s/^\(\s*$${kv%%=*}\s*:\s*\)[0-9]*;/\1$${kv#*=};/" ; \
	  done ; \
	  sed $$edits $(MODEL_SRC)/$$2.m > $$out.m || exit 1 ; \
	  for kv in $$(echo "$$3" | tr ',' ' ') ; do \
	    grep -Eq "^\s*$${kv%%=*}\s*:\s*$${kv#*=};" $$out.m || { echo "$$name: no constant $${kv%%=*}" ; exit 1 ; } ; \
	  done ; \
	  rumur --threads $(MODEL_THREADS) --output $$out.c $$out.m || exit 1 ; \
	  cc $(MODEL_CFLAGS) -o $$out $$out.c -lpthread || exit 1 ; \
	  start=$$(date +%s) ; \
	  timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 ; rc=$$? ; \
	  took=$$(( $$(date +%s) - start )) ; \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$out.log | tail -1) ; \
	  if [ $$rc -eq 124 ] ; then echo "$$name: time-out after $(MODEL_LIMIT) s" ; exit 1 ; fi ; \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$out.log ; then got=pass ; else got=fail ; fi ; \
	  echo "$$name: $$got, $$states, $$took s" ; \
	  $(if $(3),sed -n '/error trace for/$(comma)/End of the error trace/p' $$out.log,grep -m1 -A2 'error trace for' $$out.log | tail -1) ; \
	  [ $$got = $(2) ] || { echo "$$name: expected $(2), see $$out.log" ; exit 1 ; }

endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-broken

model:
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run),pass))
	$(foreach run,$(MODEL_SHOWN),$(call model_run,$(run),fail,trace))

model-broken:
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(MODEL_BROKEN),$(call model_run,$(run),fail))
