# Hand-off views of the routed design and their checks, included by the top Makefile
# after scripts/checks.mk
#
# The views are made from whatever final database the build folder holds, and never
# start a flow stage: run make final first.

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/checks
HANDOFF_TEST_DIR := $(HANDOFF_WORK)/tests
FINAL_ODB := $(BUILD_DIR)/6_final.odb
FINAL_GDS := $(BUILD_DIR)/6_final.gds
HANDOFF_SPEF_DIR := $(CHECK_DIR)/parasitics
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(PYTHON_EXE)
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_BAD := tests/cases/handoff_bad

HANDOFF_SPEFS := $(HANDOFF_DIR)/uluru_rake.max.spef $(HANDOFF_DIR)/uluru_rake.nom.spef $(HANDOFF_DIR)/uluru_rake.min.spef
HANDOFF_VIEWS := $(HANDOFF_DIR)/uluru_rake.gds $(HANDOFF_DIR)/uluru_rake.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/uluru_rake_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/uluru_rake.$(mode).$(corner).sdc)) \
    $(HANDOFF_SPEFS)
HANDOFF_CHECKS := check-handoff-layout check-handoff-model check-handoff-sdc

HANDOFF_ENV = FINAL_ODB=$(FINAL_ODB) SPEF_DIR=$(HANDOFF_SPEF_DIR) KIT_DIR=$(KIT_DIR)

.PHONY: handoff handoff-views handoff-check handoff-check-test $(HANDOFF_CHECKS) $(addsuffix -test,$(HANDOFF_CHECKS))

# Parasitics first, through the checks' own extraction, then the views
handoff:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(addprefix check-parasitics-,$(HANDOFF_CORNERS))
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-views

handoff-views: $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/uluru_rake.v $(HANDOFF_DIR)/uluru_rake.pg.v
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > $(@F)
	@echo "hand-off views of $(FINAL_ODB) in $(HANDOFF_DIR)"

# Sums of the final database and GDS; the views are redone when either changes.
$(HANDOFF_WORK)/final.inputs: FORCE
	@for file in $(FINAL_ODB) $(FINAL_GDS); do \
	    [ -r $$file ] || { echo "$$file is missing: run make final first"; exit 1; }; \
	done
	$(call record_inputs,$(FINAL_ODB) $(FINAL_GDS),$(PNR_VERSION))

$(HANDOFF_DIR)/uluru_rake.gds: $(HANDOFF_WORK)/final.inputs
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/uluru_rake.lef $(HANDOFF_DIR)/uluru_rake.v $(HANDOFF_DIR)/uluru_rake.pg.v &: \
    $(HANDOFF_WORK)/final.inputs flow/handoff_abstract.tcl
	$(call run_stage,handoff_abstract,FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_PNR) flow/handoff_abstract.tcl)

# One SPEF for each extraction corner: max at ss, nom at tt, min at ff
$(HANDOFF_DIR)/uluru_rake.max.spef: $(HANDOFF_SPEF_DIR)/ss.spef
$(HANDOFF_DIR)/uluru_rake.nom.spef: $(HANDOFF_SPEF_DIR)/tt.spef
$(HANDOFF_DIR)/uluru_rake.min.spef: $(HANDOFF_SPEF_DIR)/ff.spef
$(HANDOFF_SPEFS):
	@mkdir -p $(@D)
	cp $< $@

# One SDC for each mode and corner (uluru_rake.func.ff.sdc), each from a session with
# only that corner loaded, because sign-off reads the flow's constraints one corner at a
# time and their reference pins can differ between corners.
handoff_sdc_mode = $(basename $(1))
handoff_sdc_corner = $(patsubst .%,%,$(suffix $(1)))

$(HANDOFF_DIR)/uluru_rake.%.sdc: $(HANDOFF_WORK)/final.inputs flow/handoff_sdc.tcl flow/handoff_load.tcl \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
	$(call run_stage,handoff_sdc_$*,$(HANDOFF_ENV) MODE=$(call handoff_sdc_mode,$*) CORNER=$(call handoff_sdc_corner,$*) \
	    SDC_OUT=$@ $(HANDOFF_PNR) flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/uluru_rake_%.lib: $(HANDOFF_DIR)/uluru_rake.func.%.sdc $(HANDOFF_SPEF_DIR)/%.spef \
    $(HANDOFF_WORK)/final.inputs flow/handoff_model.tcl flow/handoff_load.tcl
	$(call run_stage,handoff_model_$*,$(HANDOFF_ENV) CORNER=$* SDC=$< \
	    MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc LIB_OUT=$@ $(HANDOFF_PNR) flow/handoff_model.tcl)

# Checks
# Each runs even when another fails, one timing session at a time.
handoff-check: handoff
	@rm -rf $(HANDOFF_CHECK_DIR)/verdicts
	-@$(MAKE) --no-print-directory -k -f $(TOP_MAKEFILE) $(HANDOFF_CHECKS)
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    [ "$$(cat $(HANDOFF_CHECK_DIR)/verdicts/$$check 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECKS PASS: $(HANDOFF_CHECKS)"

handoff_verdict = mkdir -p $(HANDOFF_CHECK_DIR)/verdicts; echo $$status > $(HANDOFF_CHECK_DIR)/verdicts/$(1); exit $$status

# $(call check_model,NAME,CORNER,LIBERTY,FOLDER): the routed design's port slacks, then
# the model's against them
check_model = DEF=$(FINAL_DEF) SPEF=$(HANDOFF_SPEF_DIR)/$(2).spef CORNER=$(2) SDC=$(HANDOFF_DIR)/uluru_rake.func.$(2).sdc \
	    ROLE=block ARCS=$(4)/arcs_$(2).txt $(RUN_CHECK) $(1)/block $(4)/block_$(2).log 900 \
	    $(CHECK_OPENROAD) scripts/check_handoff_model.tcl \
	&& LIBERTY=$(3) NETLIST=$(HANDOFF_DIR)/uluru_rake.v CORNER=$(2) SDC=$(HANDOFF_DIR)/uluru_rake.func.$(2).sdc \
	    ROLE=model ARCS=$(4)/arcs_$(2).txt WORK_DIR=$(4) $(RUN_CHECK) $(1) $(4)/model_$(2).log 300 \
	    $(HANDOFF_STA) scripts/check_handoff_model.tcl

# $(call check_sdc,NAME,MODE,CORNER,SDC,FOLDER): the flow's constraints, then the hand-off file
check_sdc = DEF=$(FINAL_DEF) SPEF=$(HANDOFF_SPEF_DIR)/$(3).spef CORNER=$(3) MODE=$(2) \
	    ROLE=flow SLACKS=$(5)/flow_$(2)_$(3).txt $(RUN_CHECK) $(1)/flow $(5)/flow_$(2)_$(3).log 900 \
	    $(CHECK_OPENROAD) scripts/check_handoff_sdc.tcl \
	&& NETLIST=$(HANDOFF_DIR)/uluru_rake.v SPEF=$(HANDOFF_SPEF_DIR)/$(3).spef CORNER=$(3) MODE=$(2) SDC=$(4) \
	    ROLE=handoff SLACKS=$(5)/flow_$(2)_$(3).txt $(RUN_CHECK) $(1) $(5)/handoff_$(2)_$(3).log 900 \
	    $(HANDOFF_STA) scripts/check_handoff_sdc.tcl

# LEF and GDS: die size, pin names and pin shapes
check-handoff-layout:
	@status=0; \
	$(RUN_CHECK) handoff/layout $(HANDOFF_CHECK_DIR)/layout.log 300 $(HANDOFF_PYTHON) scripts/check_handoff_layout.py \
	    $(HANDOFF_DIR)/uluru_rake.lef $(HANDOFF_DIR)/uluru_rake.gds || status=1; \
	$(call handoff_verdict,$@)

# Each corner's model: it loads in the timer, and its port slacks follow the routed design's
check-handoff-model:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call check_model,model/$${corner},$${corner},$(HANDOFF_DIR)/uluru_rake_$${corner}.lib,$(HANDOFF_CHECK_DIR)/model) \
	    || status=1; \
	done; \
	$(call handoff_verdict,$@)

# Each mode's constraints at each corner, on the netlist and SPEF: the slacks of the flow's own
check-handoff-sdc:
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(call check_sdc,sdc/$${mode}/$${corner},$${mode},$${corner},$(HANDOFF_DIR)/uluru_rake.$${mode}.$${corner}.sdc,$(HANDOFF_CHECK_DIR)/sdc) \
	    || status=1; \
	done; done; \
	$(call handoff_verdict,$@)

# Broken cases
# Each check must reject its case and name the fault that the case holds.
handoff-check-test:
	@failed=""; \
	for check in $(addsuffix -test,$(HANDOFF_CHECKS)); do \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECK TESTS FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECK TESTS PASS: every hand-off check rejects its broken case"

check-handoff-layout-test:
	@mkdir -p $(HANDOFF_TEST_DIR)
	@sed -f $(HANDOFF_BAD)/abstract.sed $(HANDOFF_DIR)/uluru_rake.lef > $(HANDOFF_TEST_DIR)/abstract.lef
	@if $(RUN_CHECK) handoff/layout_bad $(HANDOFF_TEST_DIR)/layout.log 300 $(HANDOFF_PYTHON) scripts/check_handoff_layout.py \
	    $(HANDOFF_TEST_DIR)/abstract.lef $(HANDOFF_DIR)/uluru_rake.gds > $(HANDOFF_TEST_DIR)/layout.out; then \
	    echo "layout check passed $(HANDOFF_BAD)/abstract.sed, see $(HANDOFF_TEST_DIR)/layout.log"; exit 1; fi
	@for fault in "die size 2956.700 x 1971.560 um in the LEF" "pins only in the LEF (1): reg_acknowledge" \
	    "pins only in the GDS (1): reg_ack" "other shapes or layers in the GDS (1): clk"; do \
	    grep -qF "$$fault" $(HANDOFF_TEST_DIR)/layout.log \
	    || { echo "layout check missed '$$fault', see $(HANDOFF_TEST_DIR)/layout.log"; exit 1; }; \
	done
	@echo "layout check rejects $(HANDOFF_BAD)/abstract.sed on the die size, the renamed reg_ack and the moved clk"

# The slow model timed as the fast one, as when several corners share a session, and a
# model written with the driving cells, whose clock-port driver shifts every output arc.
# The verdict line names only the first six faults, which for the slow model are inputs,
# so its output faults are read from the table.
check-handoff-model-test:
	@mkdir -p $(HANDOFF_TEST_DIR)/model
	@if $(call check_model,model_bad/ss_as_ff,ff,$(HANDOFF_DIR)/uluru_rake_ss.lib,$(HANDOFF_TEST_DIR)/model) \
	    > $(HANDOFF_TEST_DIR)/model/ss_as_ff.out; then \
	    echo "model check passed the ss model at ff, see $(HANDOFF_TEST_DIR)/model/model_ff.log"; exit 1; fi
	@grep -q '^FAIL model/ff: .* faults: ' $(HANDOFF_TEST_DIR)/model/model_ff.log \
	    && awk '$$1 == "output" && ($$9 + 0 > 0.010 || $$9 + 0 < -0.010) { found = 1 } END { exit !found }' \
	    $(HANDOFF_TEST_DIR)/model/model_ff.log \
	    || { echo "model check did not fail on the ss model's arcs at ff, see $(HANDOFF_TEST_DIR)/model/model_ff.log"; exit 1; }
	$(call run_stage,handoff_driver_model,$(HANDOFF_ENV) CORNER=ss SDC=$(HANDOFF_DIR)/uluru_rake.func.ss.sdc \
	    MODEL_SDC=$(HANDOFF_TEST_DIR)/driver_model.sdc LIB_OUT=$(HANDOFF_TEST_DIR)/driver_model.lib \
	    $(HANDOFF_PNR) $(HANDOFF_BAD)/driver_model.tcl)
	@if $(call check_model,model_bad/driver,ss,$(HANDOFF_TEST_DIR)/driver_model.lib,$(HANDOFF_TEST_DIR)/model) \
	    > $(HANDOFF_TEST_DIR)/model/driver.out; then \
	    echo "model check passed the model with driving cells, see $(HANDOFF_TEST_DIR)/model/model_ss.log"; exit 1; fi
	@grep -q '^FAIL model/ss: .* faults: output' $(HANDOFF_TEST_DIR)/model/model_ss.log \
	    || { echo "model check did not fail on the output arcs of the model with driving cells, see $(HANDOFF_TEST_DIR)/model/model_ss.log"; exit 1; }
	@grep -m1 '^FAIL model/ff' $(HANDOFF_TEST_DIR)/model/model_ff.log
	@grep -m1 '^FAIL model/ss' $(HANDOFF_TEST_DIR)/model/model_ss.log
	@echo "model check rejects the ss model at ff and the model written with driving cells"

# Constraints that still need the sign-off installation, constraints whose port delays
# lost their reference pins, and constraints written with all three corners loaded, timed at ff
check-handoff-sdc-test:
	@mkdir -p $(HANDOFF_TEST_DIR)/sdc
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/uluru_rake.func.ss.sdc; } > $(HANDOFF_TEST_DIR)/sourcing.sdc
	@sed -f $(HANDOFF_BAD)/unreferenced.sed $(HANDOFF_DIR)/uluru_rake.func.ss.sdc > $(HANDOFF_TEST_DIR)/unreferenced.sdc
	@if cmp -s $(HANDOFF_DIR)/uluru_rake.func.ss.sdc $(HANDOFF_TEST_DIR)/unreferenced.sdc; then \
	    echo "$(HANDOFF_BAD)/unreferenced.sed found no reference pin"; exit 1; fi
	@if $(call check_sdc,sdc_bad/sourcing,func,ss,$(HANDOFF_TEST_DIR)/sourcing.sdc,$(HANDOFF_TEST_DIR)/sdc) \
	    > $(HANDOFF_TEST_DIR)/sdc/sourcing.out; then \
	    echo "constraint check passed $(HANDOFF_TEST_DIR)/sourcing.sdc"; exit 1; fi
	@grep -q '^FAIL sdc/func/ss: .*sourcing.sdc calls source' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log \
	    || { echo "constraint check did not name the source line, see $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log"; exit 1; }
	@grep -m1 '^FAIL sdc/func/ss' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log
	@if $(call check_sdc,sdc_bad/unreferenced,func,ss,$(HANDOFF_TEST_DIR)/unreferenced.sdc,$(HANDOFF_TEST_DIR)/sdc) \
	    > $(HANDOFF_TEST_DIR)/sdc/unreferenced.out; then \
	    echo "constraint check passed $(HANDOFF_TEST_DIR)/unreferenced.sdc"; exit 1; fi
	@grep -q '^FAIL sdc/func/ss: .*faults: .*inputs setup' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log \
	    && grep -q '^FAIL sdc/func/ss: .*faults: .*outputs setup' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log \
	    || { echo "constraint check did not fail on the port paths, see $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log"; exit 1; }
	@grep -m1 '^FAIL sdc/func/ss' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ss.log
	$(call run_stage,handoff_all_corners_sdc,$(HANDOFF_ENV) CORNERS="$(HANDOFF_CORNERS)" MODE=func \
	    SDC_OUT=$(HANDOFF_TEST_DIR)/all_corners.sdc $(HANDOFF_PNR) $(HANDOFF_BAD)/all_corners_sdc.tcl)
	@if $(call check_sdc,sdc_bad/all_corners,func,ff,$(HANDOFF_TEST_DIR)/all_corners.sdc,$(HANDOFF_TEST_DIR)/sdc) \
	    > $(HANDOFF_TEST_DIR)/sdc/all_corners.out; then \
	    echo "constraint check passed $(HANDOFF_TEST_DIR)/all_corners.sdc at ff"; exit 1; fi
	@grep -q '^FAIL sdc/func/ff: .*faults: .*total hold' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ff.log \
	    || { echo "constraint check did not fail on the hold total at ff, see $(HANDOFF_TEST_DIR)/sdc/handoff_func_ff.log"; exit 1; }
	@grep -m1 '^FAIL sdc/func/ff' $(HANDOFF_TEST_DIR)/sdc/handoff_func_ff.log
	@echo "constraint check rejects a file that sources the sign-off installation, one whose port delays lost their reference pins and one written with every corner loaded"
