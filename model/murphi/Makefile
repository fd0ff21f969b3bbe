# ----------------------------------------------------------------------
# Makefile
# Halo slot protocol model checks
# ----------------------------------------------------------------------

RUMUR ?= rumur
CC    ?= cc
BUILD ?= $(CURDIR)/../../build/murphi

# One thread keeps every counterexample trace the same from run to run.
# Each check takes well under a second.
THREADS ?= 1

# ======================================================================
# Checks
# ======================================================================

# Each check names its model, the constants it changes and either pass
# or the error that the model must report.

messages.model                     = halo_messages
messages.set                       =
messages.expect                    = pass

pipeline.model                     = halo_pipeline
pipeline.set                       =
pipeline.expect                    = pass

messages_no_read_state.model       = halo_messages
messages_no_read_state.set         = FAULT_NO_READ_STATE=true
messages_no_read_state.expect      = repeated flit written

messages_early.model               = halo_messages
messages_early.set                 = EARLY_FLITS=true DUPLICATE_FLITS=false
messages_early.expect              = liveness property "exchange completes" violated

messages_early_repeat.model        = halo_messages
messages_early_repeat.set          = EARLY_FLITS=true
messages_early_repeat.expect       = pass

messages_late.model                = halo_messages
messages_late.set                  = LATE_FLITS=true
messages_late.expect               = flit of another exchange written

pipeline_no_stage2_compare.model   = halo_pipeline
pipeline_no_stage2_compare.set     = FAULT_NO_STAGE2_COMPARE=true
pipeline_no_stage2_compare.expect  = repeated flit accepted

pipeline_merge_takes_read.model    = halo_pipeline
pipeline_merge_takes_read.set      = FAULT_MERGE_TAKES_READ=true
pipeline_merge_takes_read.expect   = merge reads a slot that is not FULL

pipeline_early.model               = halo_pipeline
pipeline_early.set                 = EARLY_FLITS=true DUPLICATE_FLITS=false
pipeline_early.expect              = liveness property "exchange completes" violated

pipeline_early_repeat.model        = halo_pipeline
pipeline_early_repeat.set          = EARLY_FLITS=true
pipeline_early_repeat.expect       = pass

CHECKS = messages pipeline \
         messages_no_read_state messages_early messages_early_repeat messages_late \
         pipeline_no_stage2_compare pipeline_merge_takes_read pipeline_early \
         pipeline_early_repeat

# ======================================================================
# Targets
# ======================================================================

.PHONY: run clean $(CHECKS)
.SECONDARY:

run: $(CHECKS)

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@

.SECONDEXPANSION:

# model with the check's constants
$(BUILD)/%.m: $$($$*.model).m Makefile | $(BUILD)
	sed -e '' $(foreach setting,$($*.set),-e 's/^\(  $(firstword $(subst =, ,$(setting))) *: *\)[a-z0-9]*;/\1$(lastword $(subst =, ,$(setting)));/') $< > $@
	$(foreach setting,$($*.set),grep -q '^  $(firstword $(subst =, ,$(setting))) *: *$(lastword $(subst =, ,$(setting)));' $@ &&) true

# verifier
$(BUILD)/%.verifier: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# run and judge
$(CHECKS): %: $(BUILD)/%.verifier
	@log=$(BUILD)/$*.log; \
	$< > $$log 2>&1; status=$$?; \
	explored=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log); \
	if [ '$($*.expect)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "PASS  $*: no error, $$explored"; \
	  else \
	    echo "FAIL  $*: see $$log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -qF '$($*.expect)' $$log; then \
	    echo "PASS  $*: reports the expected error, $$explored"; \
	  else \
	    echo "FAIL  $*: expected error not reported, see $$log"; exit 1; \
	  fi; \
	fi
