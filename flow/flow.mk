# Layout flow of uluru_rake, included by the top Makefile after tools/tools.mk

DESIGN := uluru_rake
BUILD_DIR := build/$(DESIGN)
KIT_DIR := $(BUILD_DIR)/kit
LOG_DIR := $(BUILD_DIR)/logs
SDC_FILE := constraints/func.sdc
THREADS := 8

# Read by the layout scripts and by the floorplan check
export MACRO_PLACE_HALO = 2 2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export BUILD_DIR KIT_DIR SDC_FILE

# Wall time of one detailed route, in seconds, after which the router stops
# with what it has
export ROUTE_TIME_LIMIT ?= 3600

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(PNR_HOOKS)
FLOW_ENV = $(MACRO_PLACE_HALO) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(THREADS)
SRAM_VIEWS := $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8, \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef)

.PHONY: synth floorplan place place-report image cts grt route eco eco-routed eco-tree final routed-image wire-report FORCE
FORCE:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_place.odb
place-report: $(BUILD_DIR)/3_place_report.rpt
image: doc/figures/placed.png
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
eco-routed: $(BUILD_DIR)/5_eco_routed.odb
eco-tree: $(BUILD_DIR)/5_eco_tree.odb
final: $(BUILD_DIR)/6_final.gds
routed-image: doc/figures/routed.png

# A stage's .inputs file holds the sums of everything the stage reads, and
# is rewritten only when they change. Stages depend on these files, so a
# stage is redone when the content of its inputs changes, not their dates.
# $(call record_inputs,FILES,WORDS)
define record_inputs
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# $(call run_stage,LOG,COMMAND)
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(LOG_DIR)/$(1).log"; \
	else \
	    tail -n 20 $(LOG_DIR)/$(1).log; echo "$(1): failed, log $(LOG_DIR)/$(1).log"; exit 1; \
	fi
endef

# Run-time copies of the SRAM views
$(BUILD_DIR)/kit.inputs: FORCE
	$(call record_inputs,flow/kit_views.tcl $(SRAM_VIEWS) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef)

$(KIT_DIR)/views.sum: $(BUILD_DIR)/kit.inputs
	@mkdir -p $(KIT_DIR)
	tclsh flow/kit_views.tcl $(KIT_DIR)
	sha256sum $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef > $@

# RTL file list from design.json
$(BUILD_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); \
	    print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + \
	    ["+define+" + x for x in d.get("defines") or []] + d["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD_DIR)/1_synth.inputs: $(BUILD_DIR)/rtl.f $(KIT_DIR)/views.sum FORCE
	$(call record_inputs,design.json $(SDC_FILE) $(SYNTH_FILES) $(KIT_DIR)/views.sum $$(grep -v '^+' $(BUILD_DIR)/rtl.f),$(SYNTH_VERSION) $(THREADS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	$(call run_stage,1_synth,$(SYNTH) $(BUILD_DIR)/rtl.f $(SDC_FILE) $(KIT_DIR) $(BUILD_DIR) $(THREADS))

# Floorplan, scan flops and power grid
$(BUILD_DIR)/2_1_floorplan.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call record_inputs,$< flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILE) $(KIT_DIR)/views.sum,$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.inputs
	$(call run_stage,2_1_floorplan,$(PNR) flow/floorplan.tcl)

$(BUILD_DIR)/2_2_scan.inputs: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call record_inputs,$< flow/scan_replace.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_2_scan.inputs
	$(call run_stage,2_2_scan,$(PNR) flow/scan_replace.tcl)

$(BUILD_DIR)/2_3_pdn.inputs: $(BUILD_DIR)/2_2_scan.odb FORCE
	$(call record_inputs,$< flow/pdn.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_3_pdn.inputs
	$(call run_stage,2_3_pdn,$(PNR) flow/pdn.tcl)

# Placement
$(BUILD_DIR)/3_place.inputs: $(BUILD_DIR)/2_3_pdn.odb FORCE
	$(call record_inputs,$< flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	$(call run_stage,3_place,$(PNR) flow/place.tcl)

$(BUILD_DIR)/3_place_report.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call record_inputs,$< flow/report_place.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/3_place_report.rpt: $(BUILD_DIR)/3_place_report.inputs
	$(call run_stage,3_place_report,$(PNR) flow/report_place.tcl)

# Clock trees and repair behind them
$(BUILD_DIR)/4_cts.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call record_inputs,$< flow/cts.tcl flow/report_stage.tcl flow/report_link.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs
	$(call run_stage,4_cts,$(PNR) flow/cts.tcl)

# Global routing, repair on its wires, antennas
$(BUILD_DIR)/5_grt.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	$(call record_inputs,$< flow/global_route.tcl flow/report_stage.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/5_grt.odb: $(BUILD_DIR)/5_grt.inputs
	$(call run_stage,5_grt,$(PNR) flow/global_route.tcl)

# Detailed routing and fill
$(BUILD_DIR)/5_route.inputs: $(BUILD_DIR)/5_grt.odb FORCE
	$(call record_inputs,$< flow/route.tcl flow/report_stage.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV) $(ROUTE_TIME_LIMIT))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.inputs
	$(call run_stage,5_route,$(PNR) flow/route.tcl)

# ECO round on the routed design (flow/eco.tcl), repair rounds on its
# extracted wires (flow/eco_routed.tcl), then the ECO for what the clock tree
# leaves behind (flow/eco_tree.tcl). The final stage streams the database
# that FINAL_SOURCE names, that of the last ECO unless an earlier one is
# asked for (FINAL_SOURCE=5_eco_routed, 5_eco or 5_route).
FINAL_SOURCE ?= 5_eco_tree

$(BUILD_DIR)/5_eco.inputs: $(BUILD_DIR)/5_route.odb FORCE
	$(call record_inputs,$< flow/eco.tcl flow/routed_session.tcl flow/report_stage.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV) $(ROUTE_TIME_LIMIT))

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco.inputs
	$(call run_stage,5_eco,$(PNR) flow/eco.tcl)

$(BUILD_DIR)/5_eco_routed.inputs: $(BUILD_DIR)/5_eco.odb FORCE
	$(call record_inputs,$< flow/eco_routed.tcl flow/routed_session.tcl flow/report_stage.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV) $(ROUTE_TIME_LIMIT))

$(BUILD_DIR)/5_eco_routed.odb: $(BUILD_DIR)/5_eco_routed.inputs
	$(call run_stage,5_eco_routed,$(PNR) flow/eco_routed.tcl)

$(BUILD_DIR)/5_eco_tree.inputs: $(BUILD_DIR)/5_eco_routed.odb FORCE
	$(call record_inputs,$< flow/eco_tree.tcl flow/routed_session.tcl flow/report_stage.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV))

$(BUILD_DIR)/5_eco_tree.odb: $(BUILD_DIR)/5_eco_tree.inputs
	$(call run_stage,5_eco_tree,$(PNR) flow/eco_tree.tcl)

# Final database, DEF, netlist and GDS
# The GDS is streamed from the DEF by KLayout, with the cells' and the SRAMs'
# own GDS merged in.
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8, \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

$(BUILD_DIR)/6_final.inputs: $(BUILD_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call record_inputs,$< flow/final.tcl flow/report_stage.tcl flow/report_link.tcl $(FLOW_COMMON) $(SDC_FILE),$(PNR_VERSION) $(FLOW_ENV) $(FINAL_SOURCE))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.inputs
	$(call run_stage,6_final,FINAL_SOURCE=$(FINAL_SOURCE) $(PNR) flow/final.tcl)

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/6_final.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/6_final.def flow/stream_gds.py $(CELL_GDS) $(SRAM_GDS))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/gds.inputs
	$(call run_stage,6_gds,klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(BUILD_DIR)/6_final.def -rd out=$@ -rd kit_dir=$(KIT_DIR) \
	    -rd tech_lef=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    -rd cell_lef=$(KIT_DIR)/sky130_fd_sc_hd_merged.lef \
	    -rd layer_map=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd gds_files="$(CELL_GDS) $(SRAM_GDS)")

# Picture of the placed design, drawn by OpenROAD and cut down to a small
# PNG for the documents
$(BUILD_DIR)/image.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/3_place.def flow/image.tcl flow/settings.tcl)

doc/figures/placed.png: $(BUILD_DIR)/image.inputs
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/3_place.def IMAGE_FILE=$(BUILD_DIR)/placed_full.png \
	    openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	magick $(BUILD_DIR)/placed_full.png -resize 1200x -colors 64 -strip \
	    -set comment "Generated by make image from $(BUILD_DIR)/3_place.def" $@

# Picture of the routed design, kept under 300 KB
$(BUILD_DIR)/routed_image.inputs: $(BUILD_DIR)/6_final.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/6_final.def flow/image.tcl flow/settings.tcl)

doc/figures/routed.png: $(BUILD_DIR)/routed_image.inputs
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/6_final.def IMAGE_FILE=$(BUILD_DIR)/routed_full.png \
	    openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/routed_image.log 2>&1
	magick $(BUILD_DIR)/routed_full.png -resize 1000x -colors 32 -strip \
	    -set comment "Generated by make routed-image from $(BUILD_DIR)/6_final.def" $@

# Wire length and cell area by unit on the global route, for the run records
wire-report: $(BUILD_DIR)/5_grt_wire.rpt

$(BUILD_DIR)/5_grt_wire.rpt: $(BUILD_DIR)/5_grt.odb scripts/wire_by_unit.tcl
	ODB=$< REPORT=$@ $(PNR) scripts/wire_by_unit.tcl > $(LOG_DIR)/5_grt_wire.log 2>&1
