# ============================================================================
# margins.mk : worst slack by stage against the written margins
# ============================================================================

.PHONY: margins margins-selftest

REPORTS         ?= $(BUILD)/reports
MARGINS_PLAN    ?= doc/plan.rst
MARGINS_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)/report.json

# Reads the stage reports of one level and its sign-off run, and writes
# LEVEL.margins.rpt and LEVEL.margins.csv under REPORTS. The build folder
# is only read.
margins:
	@python3 flow/margins.py $(LEVEL) --stages $(BUILD)/$(LEVEL) --signoff $(MARGINS_SIGNOFF) \
	  --plan $(MARGINS_PLAN) --flow flow --out $(REPORTS)

# The cases start from the level's reports in BUILD, which must be complete
# up to sign-off.
margins-selftest:
	@env BUILD_DIR=$(BUILD) LEVEL=$(LEVEL) sh flow/margins_selftest.sh $(REPORTS)/selftest/margins
