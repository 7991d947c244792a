# Continuous integration, included by the top Makefile

SIGNOFF_CONFIG := signoff/uluru_rake.toml
CI_FLOW_TARGET ?= place
CI_LAYOUT ?= build/uluru_rake/3_place.def
FLOORPLAN_CHECK := openroad -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_RULES := utilization outline macros halo pin_sides routing_layers scan_chains

.PHONY: ci ci-function ci-flow ci-early ci-floorplan check-floorplan-test

ci: ci-function ci-early ci-floorplan check-floorplan-test

# Lock, design.json, every testbench run on the RTL, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The flow at full size, as far as it goes
ci-flow:
	$(MAKE) $(CI_FLOW_TARGET)

# Both modes' constraints and the taps, on the placed layout
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI_LAYOUT) --out build/signoff/ci-early

ci-floorplan: ci-flow
	DEF=$(CI_LAYOUT) FLOW_CONFIG=flow/flow.mk PENDING=signoff/pending $(FLOORPLAN_CHECK)

# The floorplan check must reject the broken case on every one of its rules.
check-floorplan-test:
	@mkdir -p build/ci
	@if DEF=$(FLOORPLAN_BAD)/placed.def FLOW_CONFIG=$(FLOORPLAN_BAD)/flow.mk PENDING=/dev/null \
	    $(FLOORPLAN_CHECK) > build/ci/floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed the broken case, see build/ci/floorplan_bad.log"; exit 1; fi
	@for rule in $(FLOORPLAN_RULES); do \
	    grep -q "^FAIL floorplan/$$rule:" build/ci/floorplan_bad.log || \
	    { echo "floorplan check missed $$rule in the broken case, see build/ci/floorplan_bad.log"; exit 1; }; \
	done
	@grep "^FLOORPLAN FAIL" build/ci/floorplan_bad.log
	@echo "floorplan check rejects the broken case on all $(words $(FLOORPLAN_RULES)) rules"
