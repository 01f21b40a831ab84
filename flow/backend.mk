# ============================================================================
# backend.mk : clock tree, routing, final views and ECO targets
# ============================================================================

.PHONY: cts shift-hold route final eco slew slew-selftest

# A placed database given on the command line is taken as it is, without
# placement.
PLACE_ODB ?= $(OUT)/4_place.odb
ifeq ($(origin PLACE_ODB),command line)
PLACE_FROM :=
else
PLACE_FROM := place
endif

# Detailed routing runs on a fixed thread count, 8 unless given (make
# signoff gives its THREADS). The partition's routed database is byte for
# byte the same at 12 and 13 threads on two machines (runs r18 to r22). The
# top's is not: its route stage, run again from r20's tree at 12 threads,
# routed other wires (records r20 and r21), within 2.0 ps of setup over
# three routes. Only one detailed route may run at a time, so the route
# and ECO stages wait on a lock in the build folder.
ROUTE_THREADS ?= 8
ROUTE_LOCK    := flock build/.detailed_route.lock

# make final ECO=1 builds the final views from the ECO stages' database
# (the ECO stage, then the slew stage on what it leaves). ECO_SPEF
# names a folder of sign-off's parasitics (SS.spef and FF.spef) for it.
ECO      ?= 0
ECO_SPEF ?=
ROUTED   := $(if $(filter 1,$(ECO)),$(OUT)/5_4_slew.odb,$(OUT)/5_2_route.odb)

# Router markers that the route stage may leave to the ECO stage, which
# routes their nets again and fails on any left; none without it.
ROUTE_HANDOFF := $(if $(filter 1,$(ECO)),20,0)

# The top's GDS takes in the routed partition's.
BLOCK_GDS := $(if $(filter csm_top,$(LEVEL)),$(BUILD)/csm_part/6_final.gds)

cts: $(PLACE_FROM)
	@$(STAGE) 5_1_cts "$(OUT)/5_1_cts.odb $(OUT)/5_1_cts.sdc $(OUT)/5_1_cts.rpt" \
	  flow/cts.tcl flow/scan.tcl flow/checks.tcl flow/hold_guard.tcl $(SETTINGS) $(PLACE_ODB) $(SDC) $(SETUP) $(BLOCK_LIBS) \
	  -- env INPUT_DB=$(PLACE_ODB) $(OPENROAD) flow/cts.tcl

# Hold in scan shift mode, which the other stages do not time.
SHIFT_SDC := constraints/$(LEVEL).shift.sdc /opt/signoff/sdc.tcl
shift-hold: cts
	@$(STAGE) 5_1_shift "$(OUT)/5_1_shift.odb $(OUT)/5_1_shift.rpt" \
	  flow/shift_hold.tcl flow/checks.tcl flow/hold_guard.tcl $(SETTINGS) $(OUT)/5_1_cts.odb $(SHIFT_SDC) $(SETUP) $(BLOCK_LIBS) \
	  -- $(OPENROAD) flow/shift_hold.tcl

route: shift-hold
	@$(STAGE) 5_2_route "$(OUT)/5_2_route.odb $(OUT)/5_2_route.rpt" \
	  flow/route.tcl flow/checks.tcl flow/hold_guard.tcl flow/endpoints.tcl flow/path_parts.tcl $(SETTINGS) $(OUT)/5_1_shift.odb $(SDC) $(SETUP) $(BLOCK_LIBS) \
	  -- $(ROUTE_LOCK) env ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_HANDOFF=$(ROUTE_HANDOFF) $(OPENROAD) flow/route.tcl

eco: route
	@$(STAGE) 5_3_eco "$(OUT)/5_3_eco.odb $(OUT)/5_3_eco.rpt" \
	  flow/eco.tcl flow/eco_route.tcl flow/checks.tcl flow/hold_guard.tcl flow/path_parts.tcl $(SETTINGS) $(OUT)/5_2_route.odb $(SDC) $(SETUP) $(BLOCK_LIBS) \
	  $(if $(ECO_SPEF),$(ECO_SPEF)/SS.spef $(ECO_SPEF)/FF.spef) \
	  -- $(ROUTE_LOCK) env ECO_SPEF=$(ECO_SPEF) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl

# Slew and capacitance misses that the ECO stage leaves, on its extracted
# database: their drivers are resized and their nets routed again.
slew: eco
	@$(STAGE) 5_4_slew "$(OUT)/5_4_slew.odb $(OUT)/5_4_slew.rpt" \
	  flow/eco_slew.tcl flow/eco_route.tcl flow/checks.tcl $(SETTINGS) $(OUT)/5_3_eco.odb $(SDC) $(SETUP) $(BLOCK_LIBS) \
	  -- $(ROUTE_LOCK) env ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_slew.tcl

# The slew stage's reader of the timer's report fails on its bad cases.
slew-selftest:
	@tclsh flow/limit_misses_selftest.tcl

final: $(if $(filter 1,$(ECO)),slew,route)
	@$(if $(filter 1,$(ECO)),true,flow/route_clean.sh $(OUT)/5_2_route.rpt)
	@$(STAGE) 6_final "$(OUT)/6_final.odb $(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final.gds $(OUT)/6_final.rpt $(OUT)/6_final.png" \
	  flow/final.tcl flow/checks.tcl $(SETTINGS) $(ROUTED) $(SDC) $(SETUP) $(BLOCK_LIBS) $(BLOCK) $(BLOCK_GDS) \
	  -- env INPUT_DB=$(ROUTED) $(OPENROAD) flow/final.tcl
