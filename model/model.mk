# ==============================================================================
# model.mk
# Murphi protocol model checks
# ==============================================================================

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT     := $(patsubst %model,%build/model,$(MODEL_SRC))
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      := cc -O2 -mcx16 -pthread

# Every rule of messages.m advances the run, so a stuck state is a deadlock.
# dispatch_pipeline.m can stall in place on any edge, so there a deadlock is
# a state whose every successor is itself.
messages_deadlock          := stuck
dispatch_pipeline_deadlock := stuttering

.PHONY: model model-mutants

# ------------------------------------------------------------------------------
# Build and run one verifier
#   $(1) source model   $(2) verifier name   $(3) model file
# ------------------------------------------------------------------------------

define model_build
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($(1)_deadlock) \
	  --output $(MODEL_OUT)/$(2).c $(3)
	$(MODEL_CC) -o $(MODEL_OUT)/$(2) $(MODEL_OUT)/$(2).c
endef

define model_tools
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur >/dev/null; } || true
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_OUT)/mutants
endef

# ------------------------------------------------------------------------------
# make model
# ------------------------------------------------------------------------------

define model_check
	$(call model_build,$(1),$(1),$(MODEL_SRC)/$(1).m)
	@rc=0; start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || rc=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_OUT)/$(1).log | tail -n 1); \
	if [ $$rc -eq 124 ]; then verdict="FAIL (past $(MODEL_LIMIT) s)"; \
	elif [ $$rc -ne 0 ]; then verdict="FAIL (exit $$rc)"; \
	elif ! grep -q "No error found" $(MODEL_OUT)/$(1).log; then verdict="FAIL (no verdict)"; \
	elif [ -z "$$states" ]; then verdict="FAIL (no state count)"; \
	else verdict=PASS; fi; \
	printf '%-20s %12s states %6s s  %s\n' $(1) "$${states:-?}" $$wall "$$verdict" \
	  | tee -a $(MODEL_OUT)/summary.txt; \
	grep -m 1 -A 2 "error trace for" $(MODEL_OUT)/$(1).log || true; \
	[ "$$verdict" = PASS ] || touch $(MODEL_OUT)/failed
endef

# The arbiter's longest port waits, by exhaustive search, against the
# figures of the specification (section 3.4)
ARBITER_LIMIT := 1200
ARBITER_WAITS := 'choice unchanged .* WP 4 RP0 6 RP1 6$$' 'choice changes allowed .* WP 4 RP0 12 RP1 8$$'

define arbiter_check
	$(MODEL_CC) -Wall -o $(MODEL_OUT)/$(1) $(2)
	@rc=0; start=$$(date +%s); \
	timeout $(ARBITER_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || rc=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	verdict=PASS; \
	for pattern in $(ARBITER_WAITS); do \
	  grep -q "$$pattern" $(MODEL_OUT)/$(1).log || verdict="FAIL (waits differ)"; \
	done; \
	if [ $$rc -eq 124 ]; then verdict="FAIL (past $(ARBITER_LIMIT) s)"; \
	elif [ $$rc -ne 0 ]; then verdict="FAIL (exit $$rc)"; fi; \
	printf '%-20s %12s states %6s s  %s\n' $(1) \
	  "$$(sed -n 's/.* \([0-9]*\) states,.*/\1/p' $(MODEL_OUT)/$(1).log | tail -n 1)" $$wall "$$verdict" \
	  | tee -a $(MODEL_OUT)/summary.txt; \
	cat $(MODEL_OUT)/$(1).log; \
	[ "$$verdict" = PASS ] || touch $(MODEL_OUT)/failed
endef

model:
	$(model_tools)
	@rm -f $(MODEL_OUT)/summary.txt $(MODEL_OUT)/failed
	$(call model_check,messages)
	$(call model_check,dispatch_pipeline)
	$(call arbiter_check,arbiter_wait,$(MODEL_SRC)/arbiter_wait.c)
	@echo "model: logs in $(MODEL_OUT)"
	@[ ! -e $(MODEL_OUT)/failed ] || { echo "model: FAILED"; exit 1; }

# ------------------------------------------------------------------------------
# make model-mutants
# Each mutant is one edit to a model and must fail with the given message.
# ------------------------------------------------------------------------------

# load overtakes store: no DRAM range compare
mutant_dram_check := \
  -e 's/^              | dram_hazard(i, u))/              )/'

# store releases its DRAM range at its last W beat instead of its B
mutant_release_at_w := \
  -e 's/^      send(DMA_STORE, RELEASE_SOURCES);/&\n      send(DMA_STORE, RELEASE_DRAM);/' \
  -e 's/^  NOTES   : 2;/  NOTES   : 3;/'

# shifted self-overlapping copy accepted
mutant_shifted_copy := \
  -e 's/^  return origin(i, c) = i.d \& in_place_allowed(i.opcode);/  return (origin(i, c) = i.d | i.opcode = COPY) \& in_place_allowed(i.opcode);/'

# store never reports completion
mutant_no_store_complete := \
  -e 's/^  send(DMA_STORE, COMPLETE);/  -- no COMPLETE/'

# completion order also required for write-after-read pairs
mutant_war_completion := \
  -e 's/^                   \& writes_claim(table\[v\].instr.opcode, c)/                   \& (writes_claim(table[v].instr.opcode, c) | writes_claim(j.opcode, e))/'

# stage 2 compare misses the row written at the last edge
mutant_miss_last_issue := \
  -e 's/^  return table\[u\].busy$$/  return table[u].busy \& unit_number(u) != issued_row/'

# unit busy taken from the unit instead of its table row
mutant_busy_from_unit := \
  -e 's/^  return !table\[unit_of(head.opcode)\].busy/  return !units[unit_of(head.opcode)].busy/'

# stage 1 keeps the issued head
mutant_stale_decode := \
  -e 's/^    if issuing | !decoded then/    if !decoded then/'

# store never receives B
mutant_no_b := \
  -e 's/^          pulse\[DMA_STORE\].complete := true;/          -- no B/'

# read granted two cycles after a write is not held
mutant_no_read_hold := \
  -e 's/^  return banks\[2\].valid \& banks\[2\].write$$/  return false/'

#   $(1) mutant   $(2) source model   $(3) expected message
define model_mutant
	@sed $(mutant_$(1)) $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/mutants/$(1).m
	@! cmp -s $(MODEL_SRC)/$(2).m $(MODEL_OUT)/mutants/$(1).m \
	  || { echo "$(1): edit did not apply"; touch $(MODEL_OUT)/failed; }
	$(call model_build,$(2),mutants/$(1),$(MODEL_OUT)/mutants/$(1).m)
	@rc=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/mutants/$(1) > $(MODEL_OUT)/mutants/$(1).log 2>&1 || rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q -F '$(3)' $(MODEL_OUT)/mutants/$(1).log; then verdict="FAILS as required"; \
	elif [ $$rc -eq 124 ]; then verdict="ERROR (past $(MODEL_LIMIT) s)"; \
	elif [ $$rc -eq 0 ]; then verdict="SURVIVED"; \
	else verdict="ERROR (exit $$rc, other message)"; fi; \
	printf '%-20s %-18s %s\n' $(1) $(2) "$$verdict" | tee -a $(MODEL_OUT)/mutants/summary.txt; \
	grep -m 1 -A 2 "error trace for" $(MODEL_OUT)/mutants/$(1).log || true; \
	[ "$$verdict" = "FAILS as required" ] || touch $(MODEL_OUT)/failed
endef

model-mutants:
	$(model_tools)
	@rm -f $(MODEL_OUT)/mutants/summary.txt $(MODEL_OUT)/failed
	$(call model_mutant,dram_check,messages,two instructions owe conflicting accesses)
	$(call model_mutant,release_at_w,messages,access outside the claims in the table)
	$(call model_mutant,shifted_copy,messages,cache read returned a stale or early value)
	$(call model_mutant,no_store_complete,messages,deadlock)
	$(call model_mutant,war_completion,messages,conflicting instructions completed out of order)
	$(call model_mutant,miss_last_issue,dispatch_pipeline,invariant "ownership" failed)
	$(call model_mutant,busy_from_unit,dispatch_pipeline,release and issue on one table row)
	$(call model_mutant,stale_decode,dispatch_pipeline,issue out of program order)
	$(call model_mutant,no_b,dispatch_pipeline,deadlock)
	$(call model_mutant,no_read_hold,dispatch_pipeline,two accesses reach the banks at one edge)
	@sed 's/^        if (above\[p\]\[WP\] \&\& (banks\[p\] \& banks\[WP\]) \&\& active\[p\]) {/        if (0) {/' \
	  $(MODEL_SRC)/arbiter_wait.c > $(MODEL_OUT)/mutants/no_write_yield.c
	@! cmp -s $(MODEL_SRC)/arbiter_wait.c $(MODEL_OUT)/mutants/no_write_yield.c \
	  || { echo "no_write_yield: edit did not apply"; touch $(MODEL_OUT)/failed; }
	$(MODEL_CC) -o $(MODEL_OUT)/mutants/no_write_yield $(MODEL_OUT)/mutants/no_write_yield.c
	@rc=0; timeout $(ARBITER_LIMIT) $(MODEL_OUT)/mutants/no_write_yield > $(MODEL_OUT)/mutants/no_write_yield.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q 'FAIL: a port can wait' $(MODEL_OUT)/mutants/no_write_yield.log; then verdict="FAILS as required"; \
	elif [ $$rc -eq 0 ]; then verdict="SURVIVED"; \
	else verdict="ERROR (exit $$rc, other message)"; fi; \
	printf '%-20s %-18s %s\n' no_write_yield arbiter_wait "$$verdict" | tee -a $(MODEL_OUT)/mutants/summary.txt; \
	[ "$$verdict" = "FAILS as required" ] || touch $(MODEL_OUT)/failed
	@[ ! -e $(MODEL_OUT)/failed ] || { echo "model-mutants: FAILED"; exit 1; }
