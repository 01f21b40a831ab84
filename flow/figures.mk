# ============================================================================
# figures.mk : RC correlation, SLVT share and utilization reports
# ============================================================================

.PHONY: rc-correlation rc-fit slvt-share utilization figures-selftest

REPORTS := $(BUILD)/reports
FIGURES := env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) TECH_DIR=$(TECH)
FIGURE  := openroad -no_init -exit

# ============================================================================
# Reports
# ============================================================================

# The three SPEF files of a run hold the same typical values.
RC_DB   ?= $(OUT)/6_final.odb
RC_SPEF ?= $(OUT)/6_final.TT.spef

rc-correlation: tech
	@mkdir -p $(REPORTS)
	@$(FIGURES) DB=$(RC_DB) SPEF=$(RC_SPEF) RC_FILE="$(TECH)/rc.tcl flow/rc_fit_$(LEVEL).tcl" FIT=$(RC_REFIT) \
	  REPORT=$(REPORTS)/$(LEVEL).rc.rpt TABLE=$(REPORTS)/$(LEVEL).rc.csv \
	  $(FIGURE) flow/rc_correlation.tcl > $(REPORTS)/$(LEVEL).rc.log 2>&1 \
	  || { tail -n 20 $(REPORTS)/$(LEVEL).rc.log >&2; exit 1; }
	@sed -n '/^values/,/^$$/p' $(REPORTS)/$(LEVEL).rc.rpt

# RC_REFIT names a candidate set of values, reported beside the level's own
# and not judged.
RC_REFIT ?=

# Refits flow/rc_fit_LEVEL.tcl from the table that rc-correlation wrote for
# the level. RC_RUN names the run in the file's header.
RC_TABLE ?= $(REPORTS)/$(LEVEL).rc.csv
RC_RUN   ?=

# The top's global placement diverged (GPL-0305) in a trial on r13's
# netlist with a signal value fitted to r12's extraction, as it has after
# other small changes, so the top keeps the set-up's placement values.
RC_PLACEMENT ?= $(if $(filter csm_top,$(LEVEL)),setup,fitted)

# The top's clock nets are fitted by direction, since they route on M5 to M7
# only. The partition's keep the set-up's value.
RC_CLOCK ?= $(if $(filter csm_top,$(LEVEL)),fitted,setup)

rc-fit: tech
	@test -f $(RC_TABLE) || { echo "rc-fit: no table $(RC_TABLE), run make rc-correlation first" >&2; exit 1; }
	python3 flow/fit_rc.py --rc $(TECH)/rc.tcl --level $(LEVEL) --run "$(RC_RUN)" --placement $(RC_PLACEMENT) --clock $(RC_CLOCK) --out flow/rc_fit_$(LEVEL).tcl $(RC_TABLE)

SLVT_DB ?= $(OUT)/6_final.odb

slvt-share: tech
	@mkdir -p $(REPORTS)
	@$(FIGURES) DB=$(SLVT_DB) REPORT=$(REPORTS)/$(LEVEL).slvt.rpt \
	  $(FIGURE) flow/slvt_share.tcl > $(REPORTS)/$(LEVEL).slvt.log 2>&1 \
	  || { tail -n 20 $(REPORTS)/$(LEVEL).slvt.log >&2; exit 1; }
	@grep -E '^(PASS|FAIL)' $(REPORTS)/$(LEVEL).slvt.rpt

# UTIL_BAND is low and high in percent. Empty takes the settings' range.
# The band holds the placed design. The final database is reported against
# a band of 0 to 100, because the tree, hold buffers and repair add to the
# placed density after the floorplan has been sized.
UTIL_BAND ?=
UTIL_STAGES ?= 4_place 6_final

utilization: tech
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/$(LEVEL).util.rpt
	@status=0; \
	for stage in $(UTIL_STAGES); do \
	  band="$(UTIL_BAND)"; [ $$stage = 6_final ] && band="0 100"; \
	  $(FIGURES) DB=$(OUT)/$$stage.odb BAND="$$band" REPORT=$(REPORTS)/$(LEVEL).util.rpt \
	    $(FIGURE) flow/utilization.tcl > $(REPORTS)/$(LEVEL).util.$$stage.log 2>&1 \
	    || { tail -n 5 $(REPORTS)/$(LEVEL).util.$$stage.log >&2; status=1; }; \
	done; \
	grep -E '^(PASS|FAIL)' $(REPORTS)/$(LEVEL).util.rpt; \
	exit $$status

# ============================================================================
# Self-test
# ============================================================================

figures-selftest: tech
	@env BUILD_DIR=$(BUILD) TECH_DIR=$(TECH) sh flow/figures_selftest.sh $(BUILD)/checks/figures
