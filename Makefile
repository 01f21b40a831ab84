# ============================================================================
# Makefile : MEKBUDA-CSM build targets
# ============================================================================

SHELL   := /bin/sh
LEVEL   ?= csm_part
THREADS ?= 8
BUILD   ?= build

OUT     := $(BUILD)/$(LEVEL)
TECH    := build/tech
STAGE   := flow/stage.sh

# ============================================================================
# Flow
# ============================================================================

.PHONY: tech synth floorplan pdn place abstract place-all signoff check-floorplan early flow-selftest

# A netlist given on the command line is taken as it is, without synthesis.
NETLIST  ?= $(OUT)/1_synth.v
ifeq ($(origin NETLIST),command line)
NETLIST_FROM :=
else
NETLIST_FROM := synth
endif

OPENROAD := env LEVEL=$(LEVEL) OUT_DIR=$(OUT) TECH_DIR=$(TECH) BUILD_DIR=$(BUILD) \
            THREADS=$(THREADS) NETLIST=$(NETLIST) openroad -no_init -exit

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
SETTINGS := flow/$(LEVEL).cfg.tcl $(if $(filter csm_top,$(LEVEL)),flow/csm_part.cfg.tcl)
SDC      := constraints/$(LEVEL).func.sdc /opt/signoff/sdc.tcl
SETUP    := $(TECH)/setup.tcl $(TECH)/tracks.tcl $(TECH)/rc.tcl flow/rc_fit_$(LEVEL).tcl

# The top reads the partition's abstract, which `make abstract` writes.
BLOCK    := $(if $(filter csm_top,$(LEVEL)),$(BUILD)/csm_part/csm_partition.lef)
BLOCK_LIBS := $(if $(filter csm_top,$(LEVEL)),$(foreach c,SS FF,$(BUILD)/csm_part/csm_partition_$(c).lib))

tech:
	@$(STAGE) tech "$(TECH)/setup.tcl $(TECH)/tracks.tcl $(TECH)/rc.tcl" \
	  flow/tech_setup.tcl \
	  -- tclsh flow/tech_setup.tcl

# abc fails unless its scratch files go to /tmp.
synth: tech
	@$(STAGE) 1_synth $(OUT)/1_synth.v \
	  flow/synth.tcl designs/$(LEVEL).json $(RTL) $(TECH)/setup.tcl \
	  -- env LEVEL=$(LEVEL) OUT=$(OUT) TMPDIR=/tmp yosys -c flow/synth.tcl

floorplan: $(NETLIST_FROM)
	@$(STAGE) 2_floorplan $(OUT)/2_floorplan.odb \
	  flow/floorplan.tcl flow/checks.tcl $(SETTINGS) $(NETLIST) $(SETUP) $(BLOCK) \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) 3_pdn $(OUT)/3_pdn.odb \
	  flow/pdn.tcl flow/checks.tcl $(SETTINGS) $(OUT)/2_floorplan.odb $(SETUP) \
	  -- $(OPENROAD) flow/pdn.tcl

# The placed database is held to both modes' constraints, the macro rules and
# the supply before the stage counts as done.
place: pdn
	@$(STAGE) 4_place "$(OUT)/4_place.odb $(OUT)/4_place.sdc $(OUT)/4_place.png" \
	  flow/place.tcl flow/scan.tcl flow/checks.tcl $(SETTINGS) $(OUT)/3_pdn.odb $(SDC) $(SETUP) $(BLOCK_LIBS) \
	  -- $(OPENROAD) flow/place.tcl
	@for mode in func shift; do \
	  $(STAGE) 4_check_$$mode $(OUT)/4_check_$$mode.rpt \
	    flow/check_place.tcl flow/checks.tcl $(SETTINGS) $(OUT)/4_place.odb \
	    constraints/$(LEVEL).$$mode.sdc /opt/signoff/sdc.tcl $(SETUP) $(BLOCK_LIBS) \
	    -- env MODE=$$mode $(OPENROAD) flow/check_place.tcl || exit 1; \
	done

# One session a corner, so that no view gets another corner's arcs. The
# views come from the placed partition, or with ABSTRACT_FROM=final from the
# routed one and its extracted parasitics.
ABSTRACT_FROM ?= final
ABSTRACT_DB   := $(if $(filter final,$(ABSTRACT_FROM)),$(OUT)/6_final.odb,$(OUT)/4_place.odb)
abstract_spef  = $(if $(filter final,$(ABSTRACT_FROM)),$(OUT)/6_final.$(1).spef)

abstract: $(ABSTRACT_FROM)
	@test $(LEVEL) = csm_part || { echo "abstract: only csm_part is hardened" >&2; exit 1; }
	@$(STAGE) abstract_SS "$(OUT)/csm_partition_SS.lib $(OUT)/csm_partition.lef" \
	  flow/abstract.tcl $(SETTINGS) $(ABSTRACT_DB) $(call abstract_spef,SS) $(SDC) $(SETUP) \
	  -- env CORNER=SS INPUT_DB=$(ABSTRACT_DB) SPEF=$(call abstract_spef,SS) $(OPENROAD) flow/abstract.tcl
	@$(STAGE) abstract_FF $(OUT)/csm_partition_FF.lib \
	  flow/abstract.tcl $(SETTINGS) $(ABSTRACT_DB) $(call abstract_spef,FF) $(SDC) $(SETUP) \
	  -- env CORNER=FF INPUT_DB=$(ABSTRACT_DB) SPEF=$(call abstract_spef,FF) $(OPENROAD) flow/abstract.tcl
	@$(STAGE) abstract_TT $(OUT)/csm_partition_TT.lib \
	  flow/abstract.tcl $(SETTINGS) $(ABSTRACT_DB) $(call abstract_spef,TT) $(SDC) $(SETUP) \
	  -- env CORNER=TT INPUT_DB=$(ABSTRACT_DB) SPEF=$(call abstract_spef,TT) $(OPENROAD) flow/abstract.tcl

place-all:
	$(MAKE) place LEVEL=csm_part
	$(MAKE) abstract LEVEL=csm_part
	$(MAKE) place LEVEL=csm_top

# Both levels to GDS with their ECO stages, sign-off of each and the
# project's own checks on the final layouts. It takes hours and runs outside
# CI.
signoff:
	@env THREADS=$(THREADS) bash flow/signoff.sh

# Holds the placed design and the settings to the floorplan and scan targets.
# CHECK_SETTINGS names another settings file, such as a case under tests/cases.
CHECK_SETTINGS ?= flow/$(LEVEL).cfg.tcl
check-floorplan:
	@env CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) flow/check_floorplan.tcl

# ============================================================================
# Checks for CI
# ============================================================================

# Sign-off's early check: the placed partition, and the top's netlist, since
# CI does not place the top.
EARLY_csm_part := $(BUILD)/csm_part/4_place.odb
EARLY_csm_top  := $(BUILD)/csm_top/1_synth.v

early:
	@test -n "$(EARLY_$(LEVEL))" || { echo "early: no input for level $(LEVEL)" >&2; exit 1; }
	@test -f $(EARLY_$(LEVEL)) || { echo "early: missing $(EARLY_$(LEVEL)), run make place or synth first" >&2; exit 1; }
	signoff run signoff/$(LEVEL).toml --early $(EARLY_$(LEVEL)) --out $(BUILD)/signoff/early_$(LEVEL)

# Every check of the flow must fail on its bad case under tests/cases, with
# its own message. The cases run on the placed csm_part.
flow-selftest:
	@env BUILD_DIR=$(BUILD) TECH_DIR=$(TECH) THREADS=$(THREADS) MAKE="$(MAKE)" sh flow/selftest.sh

# ============================================================================
# Back end
# ============================================================================

-include flow/backend.mk
-include flow/reports.mk
-include flow/figures.mk
-include flow/views.mk
-include flow/margins.mk
-include flow/holdbuf.mk
-include tests/testmode/testmode.mk

# ============================================================================
# Verification and landing checks
# ============================================================================

.PHONY: model-check vectors bench mutants coverage ci

model-check:
	python3 -m unittest discover -s model -v

vectors:
	python3 tests/cases/gen_cases.py

# Sign-off's function checks of one level, each in its own folder.
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff/bench_$(LEVEL) -j $(THREADS)

mutants:
	signoff run signoff/$(LEVEL).toml --only mutants --out $(BUILD)/signoff/mutants_$(LEVEL) -j $(THREADS)

coverage:
	signoff run signoff/$(LEVEL).toml --only coverage --out $(BUILD)/signoff/coverage_$(LEVEL) -j $(THREADS)

# The project's test command: every check that a landing must pass.
ci:
	@sh .ci/checks.sh

# ============================================================================
# Project checks
# ============================================================================

.PHONY: fourstate scan-shift checks-selftest

CHECKS := $(BUILD)/checks

# No control output of csm_top is unknown once its domain has left reset.
fourstate:
	@sh tests/fourstate/run.sh rtl $(CHECKS)/fourstate

# Every chain of the level shifts a pattern through unchanged. The chains and
# their parity come from the placement report, whichever database is tested.
SCAN_DB     ?= $(BUILD)/$(LEVEL)/4_place.odb
SCAN_REPORT ?= $(BUILD)/$(LEVEL)/4_place.rpt

scan-shift:
	@python3 flow/scan_shift.py --level $(LEVEL) --db $(SCAN_DB) --report $(SCAN_REPORT) \
	  --setup $(TECH)/setup.tcl --out $(CHECKS)/scan_shift/$(LEVEL)

# Each project check must fail on its bad cases under tests/cases.
checks-selftest:
	@status=0; \
	sh tests/fourstate/selftest.sh $(CHECKS)/selftest || status=1; \
	env BUILD_DIR=$(BUILD) TECH_DIR=$(TECH) sh flow/scan_shift_selftest.sh $(CHECKS)/selftest || status=1; \
	exit $$status
