# =============================================================================
# stages.mk  Stage rules shared by both levels
# =============================================================================

STAMP    := flow/common/stamp.sh
RUN      := flow/common/run_stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
YOSYS    := yosys -c

COMMON_TCL := flow/common/platform.tcl flow/common/layer_rc.tcl flow/common/scan.tcl flow/common/report.tcl

# -----------------------------------------------------------------------------
# flow_views BLOCK STAGE VIEW_DIR INPUTS
# -----------------------------------------------------------------------------
# LEF, netlist and one Liberty view per corner. Each corner is written in a
# session of its own, since a session with both gives the fast view the
# slow clock-to-output. The three sessions run side by side.
define flow_views

$(3)/views.stamp: $(4) FORCE
	@mkdir -p $(3)
	@$(STAMP) $$@ $(4) $$($(1)_SDC) $$($(1)_VIEW_FILES) flow/common/platform.tcl flow/common/layer_rc.tcl flow/common/views.tcl \
	  $$(wildcard flow/$(1)/view_settings.tcl)

$(3)/$(1).lef $(3)/$(1).v $(3)/$(1)_ss.lib $(3)/$(1)_tt.lib $(3)/$(1)_ff.lib &: $(3)/views.stamp
	@jobs=""; \
	for corner in ss tt ff; do \
	  $(RUN) $$($(1)_DIR) $(2)_views_$$$$corner env $$($(1)_ENV) STAGE=$(2) VIEW_DIR=$(3) \
	    FLOW_CORNERS=$$$$corner $(OPENROAD) flow/common/views.tcl & \
	  jobs="$$$$jobs $$$$!"; \
	done; \
	status=0; \
	for job in $$$$jobs; do wait $$$$job || status=1; done; \
	exit $$$$status

endef

# -----------------------------------------------------------------------------
# flow_block BLOCK PREFIX
# -----------------------------------------------------------------------------
# Each stage database depends on a stamp that holds the hashes of the
# stage's inputs. The stamp is rewritten only when one of them changes, so
# make reruns from the first stage whose inputs changed in content.
define flow_block

$(1)_DIR := $(BUILD_DIR)/$(1)
$(1)_ENV := BLOCK=$(1) BLOCK_DIR=$$($(1)_DIR) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
            SDC_FILE=$$($(1)_SDC) MACRO_VIEWS="$$($(1)_MACRO_VIEWS)"
$(1)_VIEW_FILES := $$(foreach view,$$($(1)_MACRO_VIEWS),$$(view).lef $$(view)_ss.lib $$(view)_ff.lib)

# Route scripts, the first of them run by the stage
$(1)_ROUTE_TCL ?= flow/common/route.tcl

# Synthesis
$$($(1)_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $$@ $$($(1)_VERILOG) flow/common/synth.tcl flow/$(1)/block.mk $$($(1)_ABC_SCRIPT) \
	  $$($(1)_ADDER_MAP)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	@$(RUN) $$($(1)_DIR) 1_synth env $$($(1)_ENV) DESIGN=$(1) CLOCK_PERIOD_PS=$$($(1)_PERIOD_PS) \
	  VERILOG_FILES="$$($(1)_VERILOG)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  ABC_SCRIPT=$$($(1)_ABC_SCRIPT) ADDER_MAP=$$($(1)_ADDER_MAP) SMALL_CELLS=$$($(1)_SMALL_CELLS) \
	  KEEP_MODULES="$$($(1)_KEEP_MODULES)" \
	  FLOW_HOME=$(FLOW_HOME) $(YOSYS) flow/common/synth.tcl

# Floorplan
$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v $$($(1)_VIEW_FILES) FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/1_synth.v $$($(1)_VIEW_FILES) $(COMMON_TCL) \
	  flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	@$(RUN) $$($(1)_DIR) 2_floorplan env $$($(1)_ENV) $(OPENROAD) flow/$(1)/floorplan.tcl

# Power grid
$$($(1)_DIR)/3_pdn.stamp: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/2_floorplan.odb $(COMMON_TCL) flow/$(1)/settings.tcl flow/common/pdn.tcl \
	  flow/$(1)/pdn.tcl

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.stamp
	@$(RUN) $$($(1)_DIR) 3_pdn env $$($(1)_ENV) $(OPENROAD) flow/$(1)/pdn.tcl

# Placement
$$($(1)_DIR)/4_place.stamp: $$($(1)_DIR)/3_pdn.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/3_pdn.odb $$($(1)_VIEW_FILES) $$($(1)_SDC) $(COMMON_TCL) \
	  flow/$(1)/settings.tcl flow/common/spares.tcl flow/common/place_finish.tcl flow/common/mirror.tcl \
	  flow/common/enable_tree.tcl flow/$(1)/place.tcl

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.stamp
	@$(RUN) $$($(1)_DIR) 4_place env $$($(1)_ENV) $(OPENROAD) flow/$(1)/place.tcl

# Trial global route
$$($(1)_DIR)/reports/4_place_groute.log: $$($(1)_DIR)/4_place.odb
	@$(RUN) $$($(1)_DIR) 4_place_groute env $$($(1)_ENV) $(OPENROAD) flow/common/groute.tcl
	@cp $$($(1)_DIR)/logs/4_place_groute.log $$@

# Layout picture
$$($(1)_DIR)/reports/4_place.png: $$($(1)_DIR)/4_place.odb
	@env QT_QPA_PLATFORM=offscreen BLOCK_DIR=$$($(1)_DIR) STAGE=4_place \
	  $(OPENROAD) flow/common/image.tcl > $$($(1)_DIR)/logs/4_place_image.log 2>&1

# Clock tree
$$($(1)_DIR)/5_cts.stamp: $$($(1)_DIR)/4_place.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/4_place.odb $$($(1)_VIEW_FILES) $$($(1)_SDC) $(COMMON_TCL) \
	  flow/$(1)/settings.tcl flow/common/repair.tcl flow/common/mirror.tcl flow/$(1)/cts.tcl

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/5_cts.stamp
	@$(RUN) $$($(1)_DIR) 5_cts env $$($(1)_ENV) $(OPENROAD) flow/$(1)/cts.tcl

# Routing
$$($(1)_DIR)/6_route.stamp: $$($(1)_DIR)/5_cts.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/5_cts.odb $$($(1)_VIEW_FILES) $$($(1)_SDC) $(COMMON_TCL) \
	  flow/$(1)/settings.tcl flow/common/repair.tcl $$($(1)_ROUTE_TCL)

$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/6_route.stamp
	@$(RUN) $$($(1)_DIR) 6_route env $$($(1)_ENV) $(OPENROAD) $$(firstword $$($(1)_ROUTE_TCL))

# ECO on the routed database
$$($(1)_DIR)/7_eco.stamp: $$($(1)_DIR)/6_route.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/6_route.odb $$($(1)_VIEW_FILES) $$($(1)_SDC) $(COMMON_TCL) \
	  flow/$(1)/settings.tcl flow/common/repair.tcl flow/common/eco.tcl flow/common/eco_wires.py flow/common/eco_clock_slew.tcl \
	  flow/common/held_route.tcl flow/common/metal_route.tcl flow/common/metal_check.tcl \
	  flow/common/enable_tree.tcl $$(wildcard flow/$(1)/eco_settings.tcl)

$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/7_eco.stamp
	@$(RUN) $$($(1)_DIR) 7_eco env $$($(1)_ENV) $(OPENROAD) flow/common/eco.tcl

# Final netlist, parasitics and GDS
$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/7_eco.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/7_eco.odb $$($(1)_VIEW_FILES) $$(foreach view,$$($(1)_MACRO_VIEWS),$$(view).gds) \
	  $$($(1)_SDC) $(COMMON_TCL) flow/$(1)/settings.tcl flow/common/final.tcl flow/common/stream.sh

$$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final_ss.spef &: $$($(1)_DIR)/6_final.stamp
	@$(RUN) $$($(1)_DIR) 6_final env $$($(1)_ENV) $(OPENROAD) flow/common/final.tcl
	@$(RUN) $$($(1)_DIR) 6_stream env $$($(1)_ENV) DESIGN=$(1) FLOW_HOME=$(FLOW_HOME) \
	  MACRO_GDS="$$(foreach view,$$($(1)_MACRO_VIEWS),$$(view).gds)" sh flow/common/stream.sh

$$($(1)_DIR)/reports/6_route.png: $$($(1)_DIR)/6_route.odb
	@env QT_QPA_PLATFORM=offscreen BLOCK_DIR=$$($(1)_DIR) STAGE=6_route \
	  $(OPENROAD) flow/common/image.tcl > $$($(1)_DIR)/logs/6_route_image.log 2>&1

# Views of the routed block
$$(eval $$(call flow_views,$(1),7_eco,$$($(1)_DIR),$$($(1)_DIR)/7_eco.odb $$($(1)_DIR)/6_final_ss.spef))

# Targets
.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-eco $(2)-check $(2)-clean
$(2)-synth:     $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-pdn:       $$($(1)_DIR)/3_pdn.odb
$(2)-place:     $$($(1)_DIR)/4_place.odb $$($(1)_DIR)/reports/4_place.png \
                $$($(1)_DIR)/reports/4_place_groute.log
$(2)-cts:       $$($(1)_DIR)/5_cts.odb
$(2)-route:     $$($(1)_DIR)/6_route.odb $$($(1)_DIR)/reports/6_route.png
$(2)-final:     $$($(1)_DIR)/6_final.gds
$(2)-eco:       $$($(1)_DIR)/7_eco.odb

$(2)-check: $$($(1)_DIR)/2_floorplan.odb $$($(1)_DIR)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py --level $(1) \
	  --floorplan $$($(1)_DIR)/2_floorplan.odb --placed $$($(1)_DIR)/4_place.odb

$(2)-clean:
	rm -rf $$($(1)_DIR)

endef
