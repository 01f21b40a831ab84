# ============================================================================
# testmode.mk : test-mode run of the top bench on netlists
# ============================================================================

.PHONY: testmode-netlist testmode-selftest

PART_NETLIST    ?= $(BUILD)/csm_part/6_final.v
TOP_NETLIST     ?= $(BUILD)/csm_top/6_final.v
SELFTEST_LEVELS ?= csm_part csm_top

# LEVEL=csm_part runs the partition's netlist inside the top's RTL, and
# LEVEL=csm_top the top's netlist around four copies of it.
testmode-netlist:
	@env PART_NETLIST=$(PART_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  sh tests/testmode/run.sh $(LEVEL) $(BUILD)/checks/testmode/$(LEVEL)

# Each damaged netlist costs one full build.
testmode-selftest:
	@env PART_NETLIST=$(PART_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  sh tests/testmode/selftest.sh $(BUILD)/checks/testmode_selftest "$(SELFTEST_LEVELS)"
