# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================

.PHONY: views views-level views-selftest pin-table

VIEWS       ?= $(BUILD)/views
VIEW_LEVELS ?= csm_part csm_top

VIEW_DIR    := $(VIEWS)/$(LEVEL)
VIEW_NAME   := $(if $(filter csm_top,$(LEVEL)),csm_top,csm_partition)
VIEW        := $(VIEW_DIR)/$(VIEW_NAME)
FINAL       := $(OUT)/6_final

# The top's timing views and checks read the partition's hand-off views,
# which are built again here from the final database rather than copied
# from the abstract stage. A % stands for the corner.
VIEW_BLOCK     := $(if $(filter csm_top,$(LEVEL)),$(VIEWS)/csm_part)
VIEW_BLOCK_LIB := $(if $(VIEW_BLOCK),$(VIEW_BLOCK)/csm_partition_%.lib)

VIEW_SETUP  := $(TECH)/setup.tcl $(TECH)/rc.tcl
VIEW_INPUTS := $(FINAL).odb $(FINAL).gds $(foreach corner,SS TT FF,$(FINAL).$(corner).spef) $(OUT)/5_4_slew.odb

# ============================================================================
# Views
# ============================================================================

# The partition comes first, since the top's timing views read its Liberty.
views: tech
	@for level in $(VIEW_LEVELS); do \
	  $(MAKE) --no-print-directory views-level LEVEL=$$level || exit 1; \
	done

# Every view comes from the final database. It must be newer than the ECO
# database, since a final stage run without ECO=1 reads the routed one.
views-level:
	@missing=""; \
	for file in $(VIEW_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "views $(LEVEL): missing input$$missing" >&2; exit 1; }
	@test $(FINAL).odb -nt $(OUT)/5_4_slew.odb || { \
	  echo "views $(LEVEL): $(FINAL).odb is older than $(OUT)/5_4_slew.odb, run make final ECO=1 LEVEL=$(LEVEL)" >&2; exit 1; }

	@$(STAGE) views_gds $(VIEW).gds \
	  $(FINAL).gds \
	  -- cp $(FINAL).gds $(VIEW).gds
	@for corner in SS TT FF; do \
	  $(STAGE) views_spef_$$corner $(VIEW).$$corner.spef \
	    $(FINAL).$$corner.spef \
	    -- cp $(FINAL).$$corner.spef $(VIEW).$$corner.spef || exit 1; \
	done

	@$(STAGE) views_layout "$(VIEW).lef $(VIEW).v $(VIEW).physical.v" \
	  flow/views_layout.tcl $(SETTINGS) $(FINAL).odb $(VIEW_SETUP) \
	  -- env VIEW_DIR=$(VIEW_DIR) INPUT_DB=$(FINAL).odb $(OPENROAD) flow/views_layout.tcl

	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner $(VIEW)_$$corner.lib \
	    flow/views_timing.tcl flow/checks.tcl $(SETTINGS) $(FINAL).odb $(FINAL).$$corner.spef $(SDC) $(VIEW_SETUP) \
	    $(subst %,$$corner,$(VIEW_BLOCK_LIB)) \
	    -- env CORNER=$$corner VIEW=$(VIEW)_$$corner.lib INPUT_DB=$(FINAL).odb SPEF=$(FINAL).$$corner.spef \
	       BLOCK_LIBS="$(subst %,$$corner,$(VIEW_BLOCK_LIB))" \
	       $(OPENROAD) flow/views_timing.tcl || exit 1; \
	done

	@for mode in func shift; do \
	  $(STAGE) views_$$mode $(VIEW).$$mode.sdc \
	    flow/views_sdc.tcl flow/checks.tcl $(SETTINGS) $(FINAL).odb $(FINAL).SS.spef $(FINAL).FF.spef \
	    constraints/$(LEVEL).$$mode.sdc /opt/signoff/sdc.tcl $(VIEW_SETUP) \
	    $(subst %,SS,$(VIEW_BLOCK_LIB)) $(subst %,FF,$(VIEW_BLOCK_LIB)) \
	    -- env MODE=$$mode VIEW=$(VIEW).$$mode.sdc INPUT_DB=$(FINAL).odb SPEF=$(FINAL).%.spef \
	       BLOCK_LIB=$(VIEW_BLOCK_LIB) $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done

	@$(STAGE) views_check $(VIEW_DIR)/views.rpt \
	  flow/views_check.py $(FINAL).odb $(TECH)/setup.tcl \
	  $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).physical.v \
	  $(foreach corner,SS TT FF,$(VIEW)_$(corner).lib $(VIEW).$(corner).spef) \
	  $(VIEW).func.sdc $(VIEW).shift.sdc \
	  $(subst %,SS,$(VIEW_BLOCK_LIB)) $(subst %,TT,$(VIEW_BLOCK_LIB)) $(if $(VIEW_BLOCK),$(VIEW_BLOCK)/csm_partition.lef) \
	  -- python3 flow/views_check.py --module $(VIEW_NAME) --views $(VIEW_DIR) --db $(FINAL).odb \
	     --tech-dir $(TECH) --block-views "$(VIEW_BLOCK)" --report $(VIEW_DIR)/views.rpt
	@sed -n '3,$$p' $(VIEW_DIR)/views.rpt

# ============================================================================
# Self-test
# ============================================================================

# Damages one view of each kind in a copy of the partition's views.
views-selftest: tech
	@env TECH_DIR=$(TECH) sh flow/views_selftest.sh $(VIEWS)/csm_part $(BUILD)/csm_part/6_final.odb $(VIEWS)/selftest

# ============================================================================
# Pin table of the integration notes
# ============================================================================

# PIN_RUN names the run whose views the table comes from.
PIN_RUN ?=

pin-table:
	@test -n "$(PIN_RUN)" || { echo "pin-table: give PIN_RUN, the run that built the views" >&2; exit 1; }
	python3 flow/pin_table.py $(VIEWS)/csm_top/csm_top.lef --run $(PIN_RUN) --output doc/integration_pins.rst
