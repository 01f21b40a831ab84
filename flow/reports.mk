# ============================================================================
# reports.mk : flat timing, clock skew and endpoint check targets
# ============================================================================

.PHONY: flat-timing stage-timing endpoint-check reports-selftest endpoint-selftest flat-selftest reports-force clock-kinds insertion

REPORTS ?= $(BUILD)/reports
FLAT    := $(REPORTS)/flat

# ============================================================================
# Flat timing and clock skew
# ============================================================================

# Both levels as sign-off exported and extracted them, or with FLAT_FROM=flow
# as the flow wrote them. A % in a SPEF name stands for the corner.
FLAT_FROM ?= signoff
ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST   ?= $(BUILD)/csm_top/6_final.v
FLAT_TOP_SPEF      ?= $(BUILD)/csm_top/6_final.%.spef
FLAT_BLOCK_NETLIST ?= $(BUILD)/csm_part/6_final.v
FLAT_BLOCK_SPEF    ?= $(BUILD)/csm_part/6_final.%.spef
else
FLAT_TOP_NETLIST   ?= $(BUILD)/signoff/csm_top/layout/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/signoff/csm_top/parasitics/%.spef
FLAT_BLOCK_NETLIST ?= $(BUILD)/signoff/csm_part/layout/final.v
FLAT_BLOCK_SPEF    ?= $(BUILD)/signoff/csm_part/parasitics/%.spef
endif

# One sta session for each mode and corner, as sign-off times them: setup
# at SS, hold at FF, and hold at SS in a session named with its check. The
# TT session measures the skew only. Each session is single-threaded, so
# make -j4 runs four at a time.
FLAT_SESSIONS := func_SS func_FF func_TT shift_SS shift_FF func_SS_hold shift_SS_hold
FLAT_CHECKED  := func_SS func_FF func_SS_hold shift_SS shift_FF shift_SS_hold
SKEW_CORNERS  := SS FF TT

# A session always succeeds here and leaves its exit status behind, so that
# every session runs and the reports show each result.
$(FLAT)/%.status: reports-force
	@mkdir -p $(FLAT)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); check=$(word 3,$(subst _, ,$*)); \
	skew=$$([ $$mode = func ] && [ -z "$$check" ] && echo 1 || echo 0); \
	rm -f $(FLAT)/flat_$*.rpt $(FLAT)/flat_$*.row; \
	if [ $$skew = 1 ]; then rm -f $(FLAT)/skew_$$corner.rpt $(FLAT)/skew_$$corner.row; fi; \
	echo "flat timing: $$mode mode at $$corner$${check:+, $$check}, log in $(FLAT)/flat_$*.log"; \
	env MODE=$$mode CORNER=$$corner CHECK=$$check SKEW=$$skew \
	  TOP=csm_top BLOCK=csm_partition TECH_DIR=$(TECH) OUT_DIR=$(FLAT) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) \
	  BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) BLOCK_SPEF=$(subst %,$$corner,$(FLAT_BLOCK_SPEF)) \
	  SDC=constraints/csm_top.$$mode.sdc \
	  sta -no_init -no_splash -exit flow/flat_timing.tcl > $(FLAT)/flat_$*.log 2>&1; \
	echo $$? > $@

reports-force:

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).status)
	@{ \
	  echo "flat timing of csm_top through its partitions"; \
	  echo; \
	  printf '%-6s %-6s %-6s %10s %12s %9s  %s\n' mode corner check "WNS (ps)" "TNS (ps)" failing result; \
	  for session in $(FLAT_CHECKED); do \
	    if [ -f $(FLAT)/flat_$$session.row ]; then \
	      set -- $$(cat $(FLAT)/flat_$$session.row); \
	    else \
	      set -- $$(echo $$session | tr _ ' '); \
	      if [ $$# = 2 ]; then set -- $$1 $$2 -; fi; \
	      set -- "$$@" - - -; \
	    fi; \
	    row=$$(printf '%-6s %-6s %-6s %10s %12s %9s' "$$@"); \
	    if [ "$$(cat $(FLAT)/$$session.status)" = 0 ]; then result=passed; \
	    else result="failed, see flat/flat_$$session.log"; fi; \
	    echo "$$row  $$result"; \
	  done; \
	  for session in $(FLAT_CHECKED); do \
	    echo; echo; \
	    cat $(FLAT)/flat_$$session.rpt 2>/dev/null || echo "flat_$$session: no report, see flat/flat_$$session.log"; \
	  done; \
	} > $(REPORTS)/flat_timing.rpt
	@{ \
	  echo "core_clk skew across both levels, func mode"; \
	  echo; \
	  printf '%-6s %7s %13s %11s %9s %10s  %s\n' corner sinks "earliest (ps)" "latest (ps)" "skew (ps)" "limit (ps)" result; \
	  for corner in $(SKEW_CORNERS); do \
	    if [ -f $(FLAT)/skew_$$corner.row ]; then \
	      set -- $$(cat $(FLAT)/skew_$$corner.row); \
	      row=$$(printf '%-6s %7s %13s %11s %9s %10s' "$$@"); \
	      if awk "BEGIN { exit !($$5 <= $$6) }"; then result=passed; else result=failed; fi; \
	    else \
	      row=$$(printf '%-6s %7s %13s %11s %9s %10s' $$corner - - - - -); \
	      result="failed, see flat/flat_func_$$corner.log"; \
	    fi; \
	    echo "$$row  $$result"; \
	  done; \
	  for corner in $(SKEW_CORNERS); do \
	    echo; echo; \
	    cat $(FLAT)/skew_$$corner.rpt 2>/dev/null || echo "skew at $$corner: no report, see flat/flat_func_$$corner.log"; \
	  done; \
	} > $(REPORTS)/clock_skew.rpt
	@sed -n '3,9p' $(REPORTS)/flat_timing.rpt
	@echo
	@sed -n '3,6p' $(REPORTS)/clock_skew.rpt
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  if [ "$$(cat $(FLAT)/$$session.status)" != 0 ]; then \
	    grep -h '^\[ERROR\]' $(FLAT)/flat_$$session.log || tail -n 5 $(FLAT)/flat_$$session.log; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed = 0 || { echo "flat-timing: failed, reports in $(REPORTS)"; exit 1; }

# ============================================================================
# Skew and flat timing before routing
# ============================================================================

# Skew of a stage's database with the estimate that the stage timed with, in
# one sta session a corner. At the top, each partition copy is the routed one, timed
# through its netlist and OpenRCX parasitics. The sessions run one after the
# other, each on one thread.
STAGE_DB     ?= $(OUT)/5_1_cts.odb
STAGE_NAME   ?= $(basename $(notdir $(STAGE_DB)))
STAGE_FLAT   ?= $(REPORTS)/stage_$(LEVEL)_$(STAGE_NAME)
STAGE_MODULE := $(if $(filter csm_top,$(LEVEL)),csm_top,csm_partition)
STAGE_BLOCK   = $(if $(filter csm_top,$(LEVEL)),BLOCK=csm_partition BLOCK_NETLIST=$(BUILD)/csm_part/6_final.v \
                  BLOCK_SPEF=$(BUILD)/csm_part/6_final.$(1).spef)

stage-timing: tech
	@mkdir -p $(STAGE_FLAT)
	@env LEVEL=$(LEVEL) OUT_DIR=$(STAGE_FLAT) TECH_DIR=$(TECH) BUILD_DIR=$(BUILD) THREADS=1 \
	  STAGE_NAME=$(STAGE_NAME) INPUT_DB=$(STAGE_DB) \
	  openroad -no_init -exit flow/stage_views.tcl > $(STAGE_FLAT)/views.log 2>&1 \
	  || { tail -n 20 $(STAGE_FLAT)/views.log >&2; exit 1; }
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  rm -f $(STAGE_FLAT)/skew_$$corner.row; \
	  env MODE=func CORNER=$$corner SKEW=1 SKEW_ONLY=1 TOP=$(STAGE_MODULE) TECH_DIR=$(TECH) OUT_DIR=$(STAGE_FLAT) \
	    TOP_NETLIST=$(STAGE_FLAT)/$(STAGE_NAME).v TOP_SPEF=$(STAGE_FLAT)/$(STAGE_NAME).$$corner.spef \
	    $(call STAGE_BLOCK,$$corner) SDC=constraints/$(LEVEL).func.sdc \
	    sta -no_init -no_splash -exit flow/flat_timing.tcl > $(STAGE_FLAT)/flat_$$corner.log 2>&1 || status=1; \
	done; \
	{ \
	  echo "core_clk skew of $(LEVEL) at $(STAGE_NAME), func mode, estimated parasitics"; \
	  echo; \
	  printf '%-6s %7s %13s %11s %9s %10s\n' corner sinks "earliest (ps)" "latest (ps)" "skew (ps)" "limit (ps)"; \
	  for corner in $(SKEW_CORNERS); do \
	    if [ -f $(STAGE_FLAT)/skew_$$corner.row ]; then printf '%-6s %7s %13s %11s %9s %10s\n' $$(cat $(STAGE_FLAT)/skew_$$corner.row); \
	    else echo "$$corner: no skew, see $(STAGE_FLAT)/flat_$$corner.log"; status=1; fi; \
	  done; \
	} > $(STAGE_FLAT)/skew.rpt; \
	cat $(STAGE_FLAT)/skew.rpt; \
	for corner in $(SKEW_CORNERS); do grep -h '^\[ERROR\]' $(STAGE_FLAT)/flat_$$corner.log; done; \
	exit $$status

# ============================================================================
# Endpoint check
# ============================================================================

# Global-route endpoints of one level against its sign-off run in func mode.
# The margins come from flow/route.tcl.
ENDPOINT_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)

endpoint-check:
	@python3 flow/endpoint_check.py $(LEVEL) \
	  --setup-report $(BUILD)/$(LEVEL)/5_2_endpoints.setup.rpt \
	  --hold-report $(BUILD)/$(LEVEL)/5_2_endpoints.hold.rpt \
	  --setup-tsv $(ENDPOINT_SIGNOFF)/timing/func/SS/sta.tsv \
	  --hold-tsv $(ENDPOINT_SIGNOFF)/timing/func/FF/sta.tsv \
	  --route flow/route.tcl \
	  --report $(REPORTS)/endpoints_$(LEVEL).rpt

# ============================================================================
# Self-tests
# ============================================================================

# Each report script must fail on its bad inputs. The endpoint cases need
# only the files under tests/cases/endpoints. The flat cases run on the
# routed partition.
endpoint-selftest:
	@sh flow/reports_selftest.sh endpoints $(REPORTS)/selftest
	@sh flow/reports_selftest.sh clocks $(REPORTS)/selftest

flat-selftest:
	@env TECH_DIR=$(TECH) FLAT_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_SPEF=$(subst %,SS,$(FLAT_BLOCK_SPEF)) \
	  sh flow/reports_selftest.sh flat $(REPORTS)/selftest

reports-selftest:
	@env TECH_DIR=$(TECH) FLAT_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_SPEF=$(subst %,SS,$(FLAT_BLOCK_SPEF)) \
	  sh flow/reports_selftest.sh all $(REPORTS)/selftest

# ============================================================================
# Clock wire delay by kind
# ============================================================================

# The top's clock nets by kind, as the tree stage and global route estimate
# them on the database that routing starts from, and as the final database
# is extracted (sign-off's parasitics, or the flow's with FLAT_FROM=flow).
# Each row comes from one session of its own, so make -j9 runs them at once.
CLOCK_KINDS    := $(REPORTS)/clock_kinds
CLOCK_TREE_DB  ?= $(BUILD)/csm_top/5_1_shift.odb
CLOCK_FINAL_DB ?= $(BUILD)/csm_top/6_final.odb
CLOCK_SESSIONS := $(foreach stage,tree global final,$(foreach corner,SS FF TT,$(stage)_$(corner)))

$(CLOCK_KINDS)/%.rows: reports-force
	@mkdir -p $(CLOCK_KINDS)
	@rm -f $@
	@stage=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	case $$stage in \
	  tree)   db=$(CLOCK_TREE_DB);  from=placement ;; \
	  global) db=$(CLOCK_TREE_DB);  from=global ;; \
	  final)  db=$(CLOCK_FINAL_DB); from=$(subst %,$$corner,$(FLAT_TOP_SPEF)) ;; \
	esac; \
	echo "clock kinds: $$stage at $$corner, log in $(CLOCK_KINDS)/$*.log"; \
	env LEVEL=csm_top CORNER=$$corner PARASITICS=$$from ROWS=$@ INPUT_DB=$$db \
	  TECH_DIR=$(TECH) BUILD_DIR=$(BUILD) THREADS=1 \
	  openroad -no_init -exit flow/clock_kinds.tcl > $(CLOCK_KINDS)/$*.log 2>&1 || \
	  { rm -f $@; echo "clock kinds: $$stage at $$corner failed, log $(CLOCK_KINDS)/$*.log" >&2; }

clock-kinds: tech $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_KINDS)/$(session).rows)
	@python3 flow/clock_kinds.py --dir $(CLOCK_KINDS) --out $(REPORTS)/csm_top.clock_kinds.rpt

# ============================================================================
# Insertion delay
# ============================================================================

# The top's functional clocks and partition pins at SS, TT and FF, one
# session a corner, on the final database with sign-off's parasitics (or the
# flow's with FLAT_FROM=flow).
INSERTION := $(REPORTS)/insertion

$(INSERTION)/%.rows: reports-force
	@mkdir -p $(INSERTION)
	@rm -f $@
	@echo "insertion: $*, log in $(INSERTION)/$*.log"
	@env CORNER=$* ROWS=$@ INPUT_DB=$(CLOCK_FINAL_DB) SPEF=$(subst %,$*,$(FLAT_TOP_SPEF)) \
	  TECH_DIR=$(TECH) BUILD_DIR=$(BUILD) \
	  openroad -no_init -exit flow/insertion.tcl > $(INSERTION)/$*.log 2>&1 || \
	  { rm -f $@; echo "insertion: $* failed, log $(INSERTION)/$*.log" >&2; }

insertion: tech $(foreach corner,SS TT FF,$(INSERTION)/$(corner).rows)
	@for corner in SS TT FF; do \
	  test -f $(INSERTION)/$$corner.rows || { echo "insertion: no rows at $$corner" >&2; exit 1; }; \
	  sed "s/^/$$corner\t/" $(INSERTION)/$$corner.rows; \
	done | tee $(REPORTS)/csm_top.insertion.rpt
