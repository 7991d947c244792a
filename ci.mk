# Continuous integration, included by the top Makefile

SIGNOFF_CONFIG := signoff/uluru_rake.toml
CI_FLOW_TARGET ?= final
CI_LAYOUT ?= $(BUILD_DIR)/6_final.def
# The floorplan check holds the placed design to the outline's utilization;
# the trees and repairs after placement add about seven points to it.
CI_PLACED_LAYOUT ?= $(BUILD_DIR)/3_place.def
FLOORPLAN_CHECK := openroad -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_RULES := utilization outline macros halo pin_sides routing_layers scan_chains

# Database that each flow target ends on
CI_STAGE_synth := 1_synth
CI_STAGE_floorplan := 2_3_pdn
CI_STAGE_place := 3_place
CI_STAGE_cts := 4_cts
CI_STAGE_grt := 5_grt
CI_STAGE_route := 5_route
CI_STAGE_eco := 5_eco
CI_STAGE_eco-routed := 5_eco_routed
CI_STAGE_eco-tree := 5_eco_tree
CI_STAGE_final := 6_final

EQUIV_NETLIST ?= $(BUILD_DIR)/$(CI_STAGE_$(CI_FLOW_TARGET)).v
EQUIV_INPUTS = $(BUILD_DIR)/rtl.f $(KIT_DIR)/views.sum $(BUILD_DIR)/1_synth.v
EQUIV_ARGS = $(BUILD_DIR)/rtl.f $(KIT_DIR) $(BUILD_DIR)/synth_hints
EQUIV_DIR := build/equiv
EQUIV_BAD := tests/cases/equiv_bad

.PHONY: ci ci-function ci-flow ci-early ci-floorplan check-floorplan-test
.PHONY: ci-equiv equiv check-equiv-test ci-layout check-pending-test

ci: ci-function bench ci-early ci-layout ci-floorplan check-floorplan-test ci-equiv check-multicycle-test check-store-order-test check-scan-hazard-test \
    check-scan-collision-test check-combiner-gate-test check-path-gate-test check-pick-active-test check-idle-gate-test check-arbiter-order-test \
    mutant-proofs check-mutant-proofs-test

# Lock, design.json, every testbench run on the RTL, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The flow at full size, as far as it goes
ci-flow:
	$(MAKE) $(CI_FLOW_TARGET)

# Both modes' constraints and the taps, on the routed layout
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI_LAYOUT) --out build/signoff/ci-early

# Unconstrained endpoints, unmatched constraints, illegal macros, open
# supplies, unrouted nets, router violations and negative slack on the final
# layout, each failing unless signoff/pending lists it
ci-layout: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,constrained,sdc,slack --out build/signoff/ci-layout

# The layout step must fail on a hold miss that signoff/pending does not list.
# The broken copy of the final layout has a shorter delay cell of the same
# footprint in place of each dlygate4sd3_1, so the hold repairs fall short.
# Its slack check alone is run (about 10 minutes), outside make ci.
PENDING_BAD := tests/cases/pending_bad
PENDING_BAD_DIR := build/pending_bad

check-pending-test: $(CI_LAYOUT)
	@mkdir -p $(PENDING_BAD_DIR) build/ci
	@sed -f $(PENDING_BAD)/shorten.sed $(CI_LAYOUT) > $(PENDING_BAD_DIR)/6_final.def
	@if cmp -s $(CI_LAYOUT) $(PENDING_BAD_DIR)/6_final.def; then \
	    echo "$(PENDING_BAD)/shorten.sed found no delay gate to shorten in $(CI_LAYOUT)"; exit 1; fi
	@ln -sfn $(abspath $(BUILD_DIR))/1_synth.v $(PENDING_BAD_DIR)/1_synth.v
	@ln -sfn $(abspath $(BUILD_DIR))/6_final.gds $(PENDING_BAD_DIR)/6_final.gds
	@status=0; signoff run $(SIGNOFF_CONFIG) -D layout=$(PENDING_BAD_DIR) --only slack \
	    --out build/signoff/pending_bad > build/ci/pending_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "the slack check gave exit $$status on the broken layout, not a failure, see build/ci/pending_bad.log"; exit 1; fi
	@grep "^ *fail hold/" build/ci/pending_bad.log | grep -qv "\[open:" || \
	    { echo "the slack check failed the broken layout, but on no unlisted hold item, see build/ci/pending_bad.log"; exit 1; }
	@grep "^ *fail hold/" build/ci/pending_bad.log | cut -c1-160
	@tail -1 build/ci/pending_bad.log

ci-floorplan: ci-flow
	DEF=$(CI_PLACED_LAYOUT) FLOW_CONFIG=flow/flow.mk PENDING=signoff/pending $(FLOORPLAN_CHECK)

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

# Equivalence of the last netlist of the CI flow with the RTL
ci-equiv: ci-flow
	$(MAKE) equiv check-equiv-test

$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(LOG_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR) scripts/write_netlist.tcl > $(LOG_DIR)/$*_netlist.log 2>&1

equiv: $(EQUIV_NETLIST) $(EQUIV_INPUTS)
	$(EQUIV) $(EQUIV_NETLIST) $(EQUIV_ARGS) $(EQUIV_DIR)/proof

# The check must find the inverted reg_ack buffer, and find it as a
# difference rather than give up on it.
check-equiv-test: $(EQUIV_NETLIST) $(EQUIV_INPUTS)
	@mkdir -p $(EQUIV_DIR)
	@sed -f $(EQUIV_BAD)/invert.sed $(EQUIV_NETLIST) > $(EQUIV_DIR)/broken.v
	@if cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/broken.v; then \
	    echo "$(EQUIV_BAD)/invert.sed found no buffer on reg_ack in $(EQUIV_NETLIST)"; exit 1; fi
	@status=0; $(EQUIV) $(EQUIV_DIR)/broken.v $(EQUIV_ARGS) $(EQUIV_DIR)/broken || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "equivalence check passed the broken netlist $(EQUIV_DIR)/broken.v"; exit 1; fi; \
	if [ $$status -ne 1 ]; then \
	    echo "equivalence check gave no answer on the broken netlist $(EQUIV_DIR)/broken.v"; exit 1; fi
	@echo "equivalence check finds the inverted reg_ack buffer in the broken netlist"
