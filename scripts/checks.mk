# Checks of the project's own, beside the sign-off command, included by the top Makefile
# after tools/tools.mk and flow/flow.mk

CHECK_DIR := $(BUILD_DIR)/checks
FINAL_DEF ?= $(BUILD_DIR)/6_final.def
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
PLACED_DEF ?= $(BUILD_DIR)/3_place.def
# extract, or placement to try the timing checks on a placed DEF
PARASITICS_SOURCE ?= extract
# own-checks runs two jobs at a time, so each gets two threads.
CHECK_OPENROAD := openroad -no_init -threads 2 -exit
RUN_CHECK := scripts/run_check.sh
CHECK_ENV = FOURSTATE_SIM=$(FOURSTATE_SIM) GATE_SIM=$(GATE_SIM)
CASES := tests/cases
TEST_DIR := $(CHECK_DIR)/tests
VERDICT_DIR := $(CHECK_DIR)/verdicts
# The file that make was started with, for the make calls below
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := check-utilization check-fourstate check-scan check-lanes check-clocks check-power

.PHONY: own-checks check-tests check-activity $(OWN_CHECKS) $(addsuffix -test,$(OWN_CHECKS))
.PHONY: check-multicycle-test check-store-order-test check-scan-hazard-test check-scan-collision-test
.PHONY: check-combiner-gate-test check-path-gate-test check-pick-active-test check-idle-gate-test check-arbiter-order-test
.PHONY: mutant-proofs check-mutant-proofs-test

# $(call verdict,TARGET): the last command of a check's recipe, which keeps its exit status
# for own-checks and passes it on
verdict = mkdir -p $(VERDICT_DIR); echo $$status > $(VERDICT_DIR)/$(1); exit $$status

# Every check, two at a time, each run even when another fails. A check that did not get
# to run, because its input was missing, has no verdict and counts as failed.
own-checks:
	@rm -rf $(VERDICT_DIR)
	-@$(MAKE) --no-print-directory -k -j2 -Otarget -f $(TOP_MAKEFILE) $(OWN_CHECKS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    [ "$$(cat $(VERDICT_DIR)/$$check 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS: $(OWN_CHECKS)"

# Each check must reject its broken case
check-tests:
	@failed=""; \
	for check in $(addsuffix -test,$(OWN_CHECKS)); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK TESTS FAIL:$$failed"; exit 1; fi; \
	echo "CHECK TESTS PASS: every check rejects its broken case"

# Parasitics of the final layout, one corner a session. A SPEF is kept while it is newer
# than the DEF and the scripts, and was written from the same DEF the same way.
check-parasitics-%:
	@spef=$(CHECK_DIR)/parasitics/$*.spef; origin="$(FINAL_DEF) $(PARASITICS_SOURCE)"; \
	if [ ! -r $(FINAL_DEF) ]; then echo "FAIL parasitics/$*: $(FINAL_DEF) is missing, so there is nothing to extract"; exit 1; fi; \
	if [ $$spef -nt $(FINAL_DEF) ] && [ $$spef -nt scripts/parasitics.tcl ] && [ $$spef -nt scripts/load_corner.tcl ] \
	    && [ "$$(cat $$spef.origin 2>/dev/null)" = "$$origin" ]; then \
	    echo "parasitics/$*: $$spef is up to date"; exit 0; fi; \
	rm -f $$spef.origin; \
	DEF=$(FINAL_DEF) CORNER=$* SPEF_OUT=$$spef SOURCE=$(PARASITICS_SOURCE) \
	    $(RUN_CHECK) parasitics/$* $(CHECK_DIR)/parasitics/$*.log 1200 $(CHECK_OPENROAD) scripts/parasitics.tcl \
	    && echo "$$origin" > $$spef.origin

# Lane skew at ss and ff
check-lanes: check-parasitics-ss check-parasitics-ff
	@status=0; \
	for corner in ss ff; do \
	    DEF=$(FINAL_DEF) SPEF=$(CHECK_DIR)/parasitics/$$corner.spef CORNER=$$corner SDC=constraints/func.sdc \
	    REPORT_DIR=$(CHECK_DIR)/lanes $(RUN_CHECK) lane_skew/$$corner $(CHECK_DIR)/lanes/$$corner.log 900 \
	    $(CHECK_OPENROAD) scripts/lane_skew.tcl || status=1; \
	done; \
	$(call verdict,$@)

# Clock insertion, skew and clock-tree slew at ss and ff, in both modes
check-clocks: check-parasitics-ss check-parasitics-ff
	@status=0; \
	for corner in ss ff; do for mode in func shift; do \
	    DEF=$(FINAL_DEF) SPEF=$(CHECK_DIR)/parasitics/$$corner.spef CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc \
	    REPORT_DIR=$(CHECK_DIR)/clocks $(RUN_CHECK) clocks/$$mode/$$corner $(CHECK_DIR)/clocks/$${mode}_$$corner.log 900 \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; done; \
	$(call verdict,$@)

# Toggle counts of the final netlist over the bench's idle and workload windows
check-activity:
	@$(CHECK_ENV) $(RUN_CHECK) power/activity $(CHECK_DIR)/power/activity.log 1500 \
	    scripts/power_activity.sh $(FINAL_NETLIST) $(CHECK_DIR)/power

# Idle-to-full standard-cell power and gated flops, at the typical corner
check-power: check-parasitics-tt check-activity
	@status=0; \
	DEF=$(FINAL_DEF) SPEF=$(CHECK_DIR)/parasitics/tt.spef CORNER=tt SDC=constraints/func.sdc \
	    IDLE_SAIF=$(CHECK_DIR)/power/idle.saif FULL_SAIF=$(CHECK_DIR)/power/workload.saif SAIF_SCOPE=tb_uluru_rake/dut \
	    REPORT_DIR=$(CHECK_DIR)/power $(RUN_CHECK) power $(CHECK_DIR)/power/power.log 900 \
	    $(CHECK_OPENROAD) scripts/power.tcl || status=1; \
	$(call verdict,$@)

# Utilization of the placed design, by the floorplan check's own rule
check-utilization:
	@status=0; \
	DEF=$(PLACED_DEF) RULES=utilization PENDING=/dev/null \
	    $(RUN_CHECK) utilization $(CHECK_DIR)/utilization.log 300 $(CHECK_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(call verdict,$@)

# Control outputs known after reset, from an unknown start
check-fourstate:
	@status=0; \
	$(CHECK_ENV) $(RUN_CHECK) fourstate $(CHECK_DIR)/fourstate/check.log 300 \
	    scripts/fourstate_reset.sh $(CHECK_DIR)/fourstate || status=1; \
	$(call verdict,$@)

# A pattern through every scan chain of the final netlist
check-scan:
	@status=0; \
	$(CHECK_ENV) $(RUN_CHECK) scan $(CHECK_DIR)/scan/check.log 600 \
	    scripts/scan_shift.sh $(FINAL_NETLIST) $(FINAL_DEF) $(CHECK_DIR)/scan || status=1; \
	$(call verdict,$@)

# Broken cases
# Each test runs its check on the case, wants it to fail, and wants the failure to name
# exactly the fault that the case holds.

check-lanes-test:
	@mkdir -p $(TEST_DIR)
	@DEF=$(CASES)/lanes_bad/placed.def CORNER=ss SPEF_OUT=$(TEST_DIR)/lanes_ss.spef SOURCE=placement \
	    $(RUN_CHECK) parasitics/lanes_bad $(TEST_DIR)/lanes_parasitics.log 300 $(CHECK_OPENROAD) scripts/parasitics.tcl
	@if DEF=$(CASES)/lanes_bad/placed.def SPEF=$(TEST_DIR)/lanes_ss.spef CORNER=ss SDC=$(CASES)/lanes_bad/func.sdc \
	    REPORT_DIR=$(TEST_DIR)/lanes $(RUN_CHECK) lane_skew/lanes_bad $(TEST_DIR)/lanes.log 300 \
	    $(CHECK_OPENROAD) scripts/lane_skew.tcl > $(TEST_DIR)/lanes.out; then \
	    echo "lane skew check passed $(CASES)/lanes_bad, see $(TEST_DIR)/lanes.log"; exit 1; fi
	@faults=$$(sed -n 's/^FAIL lane_skew\/ss: .* faults: //p' $(TEST_DIR)/lanes.log); \
	echo "$$faults" | grep -q 'sl_data\[3\]' && ! echo "$$faults" | grep -q 'sl_data\[[0124567]\]\|sl_frame' \
	    || { echo "lane skew check did not fail on sl_data[3] alone, see $(TEST_DIR)/lanes.log"; exit 1; }
	@grep -m1 -E '^(FAIL|[A-Z]+ FAIL)' $(TEST_DIR)/lanes.out
	@echo "lane skew check rejects the delayed sl_data[3] of $(CASES)/lanes_bad at both of its edges, in setup and hold"

check-clocks-test:
	@mkdir -p $(TEST_DIR)
	@DEF=$(CASES)/clocks_bad/placed.def CORNER=ss SPEF_OUT=$(TEST_DIR)/clocks_ss.spef SOURCE=placement \
	    $(RUN_CHECK) parasitics/clocks_bad $(TEST_DIR)/clocks_parasitics.log 300 $(CHECK_OPENROAD) scripts/parasitics.tcl
	@if DEF=$(CASES)/clocks_bad/placed.def SPEF=$(TEST_DIR)/clocks_ss.spef CORNER=ss MODE=func SDC=$(CASES)/clocks_bad/func.sdc \
	    REPORT_DIR=$(TEST_DIR)/clocks $(RUN_CHECK) clocks/clocks_bad $(TEST_DIR)/clocks.log 300 \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(TEST_DIR)/clocks.out; then \
	    echo "clock check passed $(CASES)/clocks_bad, see $(TEST_DIR)/clocks.log"; exit 1; fi
	@for fault in "clk insertion" "clk skew" "sl_clk insertion" "over the 0.05 ns slew limit"; do \
	    grep -q "^FAIL clocks/func/ss: .*$$fault" $(TEST_DIR)/clocks.log \
	    || { echo "clock check missed '$$fault' in $(CASES)/clocks_bad, see $(TEST_DIR)/clocks.log"; exit 1; }; \
	done
	@grep -m1 -E '^(FAIL|[A-Z]+ FAIL)' $(TEST_DIR)/clocks.out
	@echo "clock check rejects $(CASES)/clocks_bad on clk insertion and skew, sl_clk insertion and clock-path slew"

check-power-test:
	@mkdir -p $(TEST_DIR)
	@DEF=$(CASES)/power_bad/placed.def CORNER=tt SPEF_OUT=$(TEST_DIR)/power_tt.spef SOURCE=placement \
	    $(RUN_CHECK) parasitics/power_bad $(TEST_DIR)/power_parasitics.log 300 $(CHECK_OPENROAD) scripts/parasitics.tcl
	@if DEF=$(CASES)/power_bad/placed.def SPEF=$(TEST_DIR)/power_tt.spef CORNER=tt SDC=$(CASES)/power_bad/func.sdc \
	    IDLE_SAIF=$(CASES)/power_bad/activity.saif FULL_SAIF=$(CASES)/power_bad/activity.saif SAIF_SCOPE=tb/dut \
	    REPORT_DIR=$(TEST_DIR)/power $(RUN_CHECK) power/power_bad $(TEST_DIR)/power.log 300 \
	    $(CHECK_OPENROAD) scripts/power.tcl > $(TEST_DIR)/power.out; then \
	    echo "power check passed $(CASES)/power_bad, see $(TEST_DIR)/power.log"; exit 1; fi
	@grep -q '^FAIL power/tt: idle power over its share, too few gated flops' $(TEST_DIR)/power.log \
	    || { echo "power check missed the idle share or the gated flops in $(CASES)/power_bad, see $(TEST_DIR)/power.log"; exit 1; }
	@grep -m1 -E '^(FAIL|[A-Z]+ FAIL)' $(TEST_DIR)/power.out
	@echo "power check rejects $(CASES)/power_bad on its idle share (100%) and its gated flops (0%)"

check-utilization-test:
	@mkdir -p $(TEST_DIR)
	@if DEF=$(CASES)/utilization_bad/placed.def RULES=utilization PENDING=/dev/null \
	    $(RUN_CHECK) utilization/utilization_bad $(TEST_DIR)/utilization.log 300 \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(TEST_DIR)/utilization.out; then \
	    echo "utilization check passed $(CASES)/utilization_bad, see $(TEST_DIR)/utilization.log"; exit 1; fi
	@grep -q '^FAIL floorplan/utilization: ' $(TEST_DIR)/utilization.log \
	    || { echo "utilization check did not fail on utilization, see $(TEST_DIR)/utilization.log"; exit 1; }
	@grep -m1 -E '^(FAIL|[A-Z]+ FAIL)' $(TEST_DIR)/utilization.out
	@echo "utilization check rejects $(CASES)/utilization_bad: $$(sed -n 's/^FAIL floorplan\/utilization: //p' $(TEST_DIR)/utilization.log)"

check-fourstate-test:
	@mkdir -p $(TEST_DIR)
	@if $(CHECK_ENV) $(RUN_CHECK) fourstate/fourstate_bad $(TEST_DIR)/fourstate.log 300 \
	    scripts/fourstate_reset.sh $(TEST_DIR)/fourstate $(CASES)/fourstate_bad/uluru_rake.sv > $(TEST_DIR)/fourstate.out; then \
	    echo "four-state check passed $(CASES)/fourstate_bad, see $(TEST_DIR)/fourstate.log"; exit 1; fi
	@grep -q '^unknown: srch_ready ' $(TEST_DIR)/fourstate.log && ! grep -q '^unknown: \(sym_valid\|reg_ack\|scan_out\) ' $(TEST_DIR)/fourstate.log \
	    || { echo "four-state check did not fail on srch_ready alone, see $(TEST_DIR)/fourstate.log"; exit 1; }
	@grep -m1 -E '^(FAIL|[A-Z]+ FAIL)' $(TEST_DIR)/fourstate.out
	@echo "four-state check rejects $(CASES)/fourstate_bad on its unreset srch_ready"

check-scan-test:
	@mkdir -p $(TEST_DIR)
	@if $(CHECK_ENV) $(RUN_CHECK) scan/scan_bad $(TEST_DIR)/scan.log 300 \
	    scripts/scan_shift.sh $(CASES)/scan_bad/netlist.v $(CASES)/scan_bad/placed.def $(TEST_DIR)/scan > $(TEST_DIR)/scan.out; then \
	    echo "scan check passed $(CASES)/scan_bad, see $(TEST_DIR)/scan.log"; exit 1; fi
	@grep -q '^chain 3: broken' $(TEST_DIR)/scan.log && grep -q '^chain 9: broken' $(TEST_DIR)/scan.log \
	    && [ "$$(grep -c '^chain [0-9]*: broken' $(TEST_DIR)/scan.log)" -eq 2 ] \
	    || { echo "scan check did not fail on chains 3 and 9 alone, see $(TEST_DIR)/scan.log"; exit 1; }
	@grep -m1 -E '^(FAIL|[A-Z]+ FAIL)' $(TEST_DIR)/scan.out
	@echo "scan check rejects chains 3 (scan enable tied low) and 9 (closed clock gate) of $(CASES)/scan_bad"

# Broken cases of the bench's assertions and checkers. Each case is a deposit
# that the bench compiles in (tests/cases/NAME_bad/deposit.sv); its run must
# fail, and stop first on the assertion or checker whose message matches
# PREFIX_MESSAGE (an extended regular expression). PREFIX_TEST names the run,
# PREFIX_CHECK the assertion or checker and PREFIX_FAULT what the deposit
# breaks.
# $(call bench_case_test,NAME,PREFIX)
define bench_case_test
	@mkdir -p $(TEST_DIR)
	@rm -f $(TEST_DIR)/$(1)/logs/test=$($(2)_TEST).log
	@if BENCH_BUILD=$(TEST_DIR)/$(1) BENCH_EXTRA=$(CASES)/$(1)_bad/deposit.sv \
	    tb/run_bench.sh +test=$($(2)_TEST) > $(TEST_DIR)/$(1).out 2>&1; then \
	    echo "bench passed $(CASES)/$(1)_bad, see $(TEST_DIR)/$(1)/logs/test=$($(2)_TEST).log"; exit 1; fi
	@[ -r $(TEST_DIR)/$(1)/logs/test=$($(2)_TEST).log ] \
	    || { echo "bench for $(CASES)/$(1)_bad did not build, see $(TEST_DIR)/$(1)/logs/build.log"; exit 1; }
	@grep -m1 -E '%Error|ERROR|BENCH FAIL' $(TEST_DIR)/$(1)/logs/test=$($(2)_TEST).log \
	    | grep -qE 'Assertion failed.*$($(2)_MESSAGE)' \
	    || { echo "bench did not stop on the $($(2)_CHECK) first, see $(TEST_DIR)/$(1)/logs/test=$($(2)_TEST).log"; exit 1; }
	@grep -m1 'Assertion failed' $(TEST_DIR)/$(1)/logs/test=$($(2)_TEST).log
	@echo "$($(2)_CHECK) rejects $(CASES)/$(1)_bad: $($(2)_FAULT)"
endef

# The register file's read-path assertion, when request_address moves on the
# edge into ACCESS_SELECT
MULTICYCLE_TEST := regs
MULTICYCLE_MESSAGE := register file: request_address changed on the edge into ACCESS_SELECT
MULTICYCLE_CHECK := read-path assertion
MULTICYCLE_FAULT := the request address moves on the edge into ACCESS_SELECT

check-multicycle-test:
	$(call bench_case_test,multicycle,MULTICYCLE)

# The context store's ordering assertion, when a write-back overtakes a store
# held in a row register
STORE_ORDER_TEST := workload
STORE_ORDER_MESSAGE := context store: slot [0-9]+ accessed while its store waits in row register 0
STORE_ORDER_CHECK := store-order assertion
STORE_ORDER_FAULT := a write-back is granted ahead of the held store

check-store-order-test:
	$(call bench_case_test,store_order,STORE_ORDER)

# The scheduler's scan assertion, when the scheduler is kept from seeing the
# context writes
SCAN_HAZARD_TEST := idle
SCAN_HAZARD_MESSAGE := scheduler: slot [0-9]* queued on a read that a write to it overtook
SCAN_HAZARD_CHECK := scan assertion
SCAN_HAZARD_FAULT := the scheduler does not see the context writes

check-scan-hazard-test:
	$(call bench_case_test,scan_hazard,SCAN_HAZARD)

# The context store's port-1 assertion, when the scan read is never held off a
# write
SCAN_COLLISION_TEST := workload
SCAN_COLLISION_MESSAGE := context store: u_ctx[06] read on port 1 at address [0-9]+ while port 0 writes it
SCAN_COLLISION_CHECK := port-1 assertion
SCAN_COLLISION_FAULT := the scan read is never held off a write

check-scan-collision-test:
	$(call bench_case_test,scan_collision,SCAN_COLLISION)

# The combiner's comparison with its ungated copy, when the gate enable leaves
# out scan_release
COMBINER_GATE_TEST := idle
COMBINER_GATE_MESSAGE := combiner: gated outputs differ from the ungated reference
COMBINER_GATE_CHECK := combiner comparison
COMBINER_GATE_FAULT := the gate enable leaves out scan_release

check-combiner-gate-test:
	$(call bench_case_test,combiner_gate,COMBINER_GATE)

# The path gate's assertion, when the gate enable leaves out a low srch_ready
PATH_GATE_TEST := limit
PATH_GATE_MESSAGE := path gate: a searcher hit is under way at an edge that the gate stops
PATH_GATE_CHECK := path gate assertion
PATH_GATE_FAULT := the gate enable leaves out a low srch_ready

check-path-gate-test:
	$(call bench_case_test,path_gate,PATH_GATE)

# The path gate's pick assertion, when any_active reads low in a pick's cycle
PICK_ACTIVE_TEST := workload
PICK_ACTIVE_MESSAGE := path gate: a pick with no active slot
PICK_ACTIVE_CHECK := path gate pick assertion
PICK_ACTIVE_FAULT := any_active reads low in the cycle of a pick

check-pick-active-test:
	$(call bench_case_test,pick_active,PICK_ACTIVE)

# The idle gate check, when the path gate's event takes the state read request
# inverted and the loop unit's busy flag its held-row term. Both gates must be
# named.
IDLE_GATE_TEST := idle
IDLE_GATE_MESSAGE := idle gates: open in more than 1% of the [0-9]+ parked-window cycles: loop .* path
IDLE_GATE_CHECK := idle gate check
IDLE_GATE_FAULT := the path and loop gates are held open in the parked window

check-idle-gate-test:
	$(call bench_case_test,idle_gate,IDLE_GATE)

# The arbiter order check, when the context store's priority mask is held at
# zero
ARBITER_ORDER_TEST := workload
ARBITER_ORDER_MESSAGE := context store: grant [01]+ with requests [01]+, round-robin after requester [0-9]+ gives
ARBITER_ORDER_CHECK := arbiter order check
ARBITER_ORDER_FAULT := the grant is fixed-priority

check-arbiter-order-test:
	$(call bench_case_test,arbiter_order,ARBITER_ORDER)

# Proofs that the finger engine's step_held and sample_q enables, held at 1,
# change no output. The broken case holds the theta_next enable at 1, which
# does change the output, and the proof must reject it.
MUTANT_PROOF_DIR := $(CHECK_DIR)/mutant_proofs

mutant-proofs:
	scripts/prove_mutants.py --out $(MUTANT_PROOF_DIR)/proof

check-mutant-proofs-test:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@if scripts/prove_mutants.py --broken --out $(MUTANT_PROOF_DIR)/broken > $(MUTANT_PROOF_DIR)/broken.out 2>&1; then \
	    echo "mutant proof passed the theta_next enable held at 1, see $(MUTANT_PROOF_DIR)/broken.out"; exit 1; fi
	@grep -q '^FAIL mutant theta_next: induction exit 1' $(MUTANT_PROOF_DIR)/broken.out \
	    || { echo "mutant proof did not reject theta_next by its induction, see $(MUTANT_PROOF_DIR)/broken.out"; exit 1; }
	@grep '^FAIL mutant theta_next' $(MUTANT_PROOF_DIR)/broken.out
	@echo "mutant proof rejects the derotator's theta_next enable held at 1"
