# ============================================================================
# holdbuf.mk : hold-buffer breakdown of a run and its self-test
# ============================================================================

.PHONY: hold-breakdown hold-breakdown-selftest

# The run to read, sign-off's outputs of the level and the output folder.
# HOLD_UPTO names the last stage read (cts, shift, route, eco or signoff),
# so that a run can be broken down while its later stages are still going.
HOLD_BUILD   ?= $(BUILD)/$(LEVEL)
HOLD_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
HOLD_OUT     ?= $(BUILD)/reports/holdbuf/$(LEVEL)
HOLD_UPTO    ?= signoff
HOLD_SCRATCH ?= $(BUILD)/reports/holdbuf/selftest

# Timing sessions of about half a minute each, one at a time.
HOLD_THREADS ?= 1

hold-breakdown:
	@python3 flow/hold_breakdown.py --level $(LEVEL) --build $(HOLD_BUILD) --signoff $(HOLD_SIGNOFF) \
	  --tech $(TECH) --out $(HOLD_OUT) --upto $(HOLD_UPTO) --threads $(HOLD_THREADS)

hold-breakdown-selftest:
	@env TECH_DIR=$(TECH) sh tests/cases/holdbuf_selftest.sh $(HOLD_SCRATCH)
