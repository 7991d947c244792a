# Hand-off views of the routed design, included by the top Makefile
# after scripts/checks.mk
#
# The views are made from whatever final database the build folder holds, and never
# start a flow stage: run make final first.

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
FINAL_ODB := $(BUILD_DIR)/6_final.odb
FINAL_GDS := $(BUILD_DIR)/6_final.gds
HANDOFF_SPEF_DIR := $(CHECK_DIR)/parasitics
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_SPEFS := $(HANDOFF_DIR)/uluru_rake.max.spef $(HANDOFF_DIR)/uluru_rake.nom.spef $(HANDOFF_DIR)/uluru_rake.min.spef
HANDOFF_VIEWS := $(HANDOFF_DIR)/uluru_rake.gds $(HANDOFF_DIR)/uluru_rake.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/uluru_rake_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/uluru_rake.$(mode).sdc) $(HANDOFF_SPEFS)

HANDOFF_ENV = FINAL_ODB=$(FINAL_ODB) SPEF_DIR=$(HANDOFF_SPEF_DIR) KIT_DIR=$(KIT_DIR)

.PHONY: handoff handoff-views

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

$(HANDOFF_DIR)/uluru_rake.%.sdc: $(HANDOFF_WORK)/final.inputs constraints/%.sdc flow/handoff_sdc.tcl \
    flow/handoff_load.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
	$(call run_stage,handoff_sdc_$*,$(HANDOFF_ENV) CORNERS="$(HANDOFF_CORNERS)" MODE=$* SDC_OUT=$@ \
	    $(HANDOFF_PNR) flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/uluru_rake_%.lib: $(HANDOFF_DIR)/uluru_rake.func.sdc $(HANDOFF_SPEF_DIR)/%.spef \
    $(HANDOFF_WORK)/final.inputs flow/handoff_model.tcl flow/handoff_load.tcl
	$(call run_stage,handoff_model_$*,$(HANDOFF_ENV) CORNERS=$* SDC=$< \
	    MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc LIB_OUT=$@ $(HANDOFF_PNR) flow/handoff_model.tcl)
