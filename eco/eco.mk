# =============================================================================
# eco.mk  Metal-only changes on release 2.0's databases
# =============================================================================
# Every change starts from the routed databases that this tree's stages
# build (7_eco.odb of each level under build/flow). A change stands in
# eco/NAME and is named on the command line (make eco-top ECO=NAME): source
# patches for a copy of the tree, and a patch file of spare-cell moves for
# each level it changes. Its databases, netlists, parasitics, GDS and views
# are built in build/eco/NAME, and the flow's folders stay as they are.
# Release 1.1's change (eco/config_revision) patches release 1.0's RTL, so
# it is built from release 1.1's own commit and not from this tree.

METAL_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# metal_level DIR BLOCK START PATCH MACRO_VIEWS MACRO_GDS
# -----------------------------------------------------------------------------
# The patch, the route of its nets alone and the splice; then extraction,
# netlist, GDS and the views of the changed level, each corner in a
# session of its own.
define metal_level

$(1)/7_eco.stamp: $(3) $(4) $(wildcard $(5).lef) FORCE
	@$(STAMP) $$@ $(3) $(4) $(6) $(foreach view,$(5),$(view).lef $(view)_ss.lib $(view)_ff.lib) \
	  $$($(2)_SDC) $(COMMON_TCL) flow/$(2)/settings.tcl flow/common/metal_eco.tcl \
	  flow/common/metal_patch.tcl flow/common/metal_route.tcl flow/common/metal_check.tcl flow/common/held_route.tcl

$(1)/7_eco.odb: $(1)/7_eco.stamp
	@$(RUN) $(1) 7_metal env BLOCK=$(2) BLOCK_DIR=$(1) $(METAL_ENV) SDC_FILE=$$($(2)_SDC) \
	  MACRO_VIEWS="$(5)" MACRO_GDS="$(6)" METAL_START=$(3) METAL_PATCH=$(4) $(OPENROAD) flow/common/metal_eco.tcl

$(1)/6_final.stamp: $(1)/7_eco.odb FORCE
	@$(STAMP) $$@ $(1)/7_eco.odb $(6) $(COMMON_TCL) flow/common/final.tcl flow/common/stream.sh

$(1)/6_final.gds $(1)/6_final.v $(1)/6_final_ss.spef &: $(1)/6_final.stamp
	@$(RUN) $(1) 6_final env BLOCK=$(2) BLOCK_DIR=$(1) $(METAL_ENV) SDC_FILE=$$($(2)_SDC) \
	  MACRO_VIEWS="$(5)" $(OPENROAD) flow/common/final.tcl
	@$(RUN) $(1) 6_stream env BLOCK=$(2) BLOCK_DIR=$(1) $(METAL_ENV) MACRO_VIEWS="$(5)" DESIGN=$(2) \
	  FLOW_HOME=$(FLOW_HOME) MACRO_GDS="$(6)" sh flow/common/stream.sh

endef

# -----------------------------------------------------------------------------
# Controls
# -----------------------------------------------------------------------------
# At each level D of one spare flip-flop moves from the low tie net of its
# group to the high one. Each routes two nets and is judged by the frozen
# check alone, in a sign-off folder of its own, so that no release folder
# is emptied. The start databases are copied into the controls' folder, so
# that the frozen check reads the database that the patch was applied to,
# even after the flow has run again.
CONTROL_DIR := build/eco/control

$(CONTROL_DIR)/start/%.odb: $(BUILD_DIR)/%/7_eco.odb
	@mkdir -p $(@D)
	@cp $< $@

$(eval $(call metal_level,$(CONTROL_DIR)/fst_tile,fst_tile,$(CONTROL_DIR)/start/fst_tile.odb,eco/control/fst_tile.eco,,))
$(eval $(call metal_level,$(CONTROL_DIR)/monal_fst,monal_fst,$(CONTROL_DIR)/start/monal_fst.odb,eco/control/monal_fst.eco,$(fst_tile_ABSTRACT),$(fst_tile_ABSTRACT).gds))

# The top's stage prints the tile GDS's checksum, and the top's own stages
# need that GDS only in their final stage.
$(CONTROL_DIR)/monal_fst/7_eco.stamp: $(fst_tile_ABSTRACT).gds

.PHONY: eco-control eco-control-tile eco-control-top
eco-control-tile: $(CONTROL_DIR)/fst_tile/7_eco.odb
	signoff run eco/control/fst_tile.toml --only frozen --out $(CONTROL_DIR)/signoff_fst_tile
eco-control-top: $(CONTROL_DIR)/monal_fst/7_eco.odb tile-abstract
	signoff run eco/control/monal_fst.toml --only frozen --out $(CONTROL_DIR)/signoff_monal_fst
eco-control: eco-control-tile eco-control-top

# -----------------------------------------------------------------------------
# Named change
# -----------------------------------------------------------------------------
ECO ?=
ECO_TARGETS := eco-sources eco-synth eco-top eco-views eco-images eco-handoff

ifneq ($(ECO),)

ECO_DIR      := build/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_TILE     := $(ECO_DIR)/fst_tile
ECO_TOP      := $(ECO_DIR)/monal_fst
ECO_PATCHES  := eco/$(ECO)/rtl.patch eco/$(ECO)/verification.patch

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
# The copy's design.json names the copy's files, and its bench reads the
# copy's cases, since sign-off runs every bench from the project's root.
ECO_COPIED := rtl tb model tests design.json designs

$(ECO_SRC)/.stamp: $(ECO_PATCHES) FORCE
	@$(STAMP) $(ECO_DIR)/src.inputs $(ECO_PATCHES) $$(git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f | sort)
	@if [ ! -f $@ ] || [ $(ECO_DIR)/src.inputs -nt $@ ]; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done && \
	  python3 eco/copy_design.py $(ECO_SRC) && \
	  cp $(ECO_DIR)/src.inputs $@ && echo "[eco] sources patched in $(ECO_SRC)"; \
	fi

# -----------------------------------------------------------------------------
# Release 2.0's tile and top
# -----------------------------------------------------------------------------
# The change's folder holds a copy of the routed tile and its views, against
# which the changed top is built and signed off.
TILE_RELEASE_FILES := 1_synth.v 7_eco.odb 6_final.gds 6_final.v 6_final_ss.spef 6_final_tt.spef \
                      6_final_ff.spef fst_tile.lef fst_tile.v fst_tile_ss.lib fst_tile_tt.lib fst_tile_ff.lib

$(ECO_TILE)/.stamp: $(addprefix $(fst_tile_DIR)/,1_synth.v 7_eco.odb 6_final.gds) \
                    $(foreach suffix,.lef .v _ss.lib _tt.lib _ff.lib,$(fst_tile_ABSTRACT)$(suffix))
	@mkdir -p $(ECO_TILE)
	@for file in $(TILE_RELEASE_FILES); do cp $(fst_tile_DIR)/$$file $(ECO_TILE)/ || exit 1; done
	@cp $(ECO_TILE)/6_final.gds $(ECO_TILE)/fst_tile.gds
	@touch $@

$(ECO_DIR)/start/monal_fst.odb: $(monal_fst_DIR)/7_eco.odb
	@mkdir -p $(ECO_DIR)/start
	@cp $< $@

$(ECO_DIR)/start/fst_tile.odb: $(ECO_TILE)/.stamp
	@mkdir -p $(ECO_DIR)/start
	@cp $(ECO_TILE)/7_eco.odb $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The equivalence checks compare the changed layout with this netlist.
$(ECO_TOP)/1_synth.stamp: $(ECO_SRC)/.stamp FORCE
	@$(STAMP) $@ $$(ls $(ECO_SRC)/rtl/*.sv) flow/common/synth.tcl flow/monal_fst/block.mk \
	  $(monal_fst_ADDER_MAP)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.stamp
	@$(RUN) $(ECO_TOP) 1_synth env BLOCK=monal_fst BLOCK_DIR=$(ECO_TOP) $(METAL_ENV) DESIGN=monal_fst \
	  CLOCK_PERIOD_PS=$(monal_fst_PERIOD_PS) VERILOG_FILES="$$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv)" \
	  BLACKBOXES="$(monal_fst_BLACKBOXES)" ABC_SCRIPT=$(monal_fst_ABC_SCRIPT) FLOW_HOME=$(FLOW_HOME) \
	  ADDER_MAP=$(monal_fst_ADDER_MAP) SMALL_CELLS=$(monal_fst_SMALL_CELLS) \
	  KEEP_MODULES="$(monal_fst_KEEP_MODULES)" $(YOSYS) flow/common/synth.tcl

$(eval $(call metal_level,$(ECO_TOP),monal_fst,$(ECO_DIR)/start/monal_fst.odb,eco/$(ECO)/monal_fst.eco,$(ECO_TILE)/fst_tile,$(ECO_TILE)/fst_tile.gds))
$(ECO_TOP)/7_eco.stamp: $(ECO_TILE)/.stamp

# Views of the changed top
ECO_TOP_ENV := BLOCK=monal_fst BLOCK_DIR=$(ECO_TOP) $(METAL_ENV) SDC_FILE=$(monal_fst_SDC) MACRO_VIEWS="$(ECO_TILE)/fst_tile"
$(ECO_TOP)/views.stamp: $(ECO_TOP)/7_eco.odb $(ECO_TOP)/6_final_ss.spef FORCE
	@$(STAMP) $@ $^ $(monal_fst_SDC) flow/common/platform.tcl flow/common/layer_rc.tcl flow/common/views.tcl \
	  flow/monal_fst/view_settings.tcl

$(ECO_TOP)/monal_fst.lef $(ECO_TOP)/monal_fst.v $(ECO_TOP)/monal_fst_ss.lib $(ECO_TOP)/monal_fst_tt.lib \
$(ECO_TOP)/monal_fst_ff.lib &: $(ECO_TOP)/views.stamp
	@jobs=""; \
	for corner in ss tt ff; do \
	  $(RUN) $(ECO_TOP) 7_eco_views_$$corner env $(ECO_TOP_ENV) STAGE=7_eco VIEW_DIR=$(ECO_TOP) \
	    FLOW_CORNERS=$$corner $(OPENROAD) flow/common/views.tcl & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	exit $$status

$(ECO_TOP)/reports/7_eco.png: $(ECO_TOP)/7_eco.odb
	@env QT_QPA_PLATFORM=offscreen BLOCK_DIR=$(ECO_TOP) STAGE=7_eco \
	  $(OPENROAD) flow/common/image.tcl > $(ECO_TOP)/logs/7_eco_image.log 2>&1

# The change's region with its nets, spares and other cells highlighted
$(ECO_TOP)/reports/7_eco_patch.png: $(ECO_TOP)/7_eco.odb flow/common/patch_image.tcl
	@env QT_QPA_PLATFORM=offscreen BLOCK_DIR=$(ECO_TOP) NETS_FILE=$(ECO_TOP)/7_metal_nets.txt IMAGE=$@ \
	  $(OPENROAD) flow/common/patch_image.tcl > $(ECO_TOP)/logs/7_eco_patch_image.log 2>&1

.PHONY: eco-images
eco-images: $(ECO_TOP)/reports/7_eco.png $(ECO_TOP)/reports/7_eco_patch.png

.PHONY: eco-sources eco-synth eco-top eco-views
eco-sources: $(ECO_SRC)/.stamp
eco-synth:   $(ECO_TOP)/1_synth.v
eco-top:     $(ECO_TOP)/6_final.gds $(ECO_TILE)/.stamp
eco-views:   eco-top $(foreach suffix,.lef .v _ss.lib _tt.lib _ff.lib,$(ECO_TOP)/monal_fst$(suffix)) eco-synth

# -----------------------------------------------------------------------------
# Hand-off views of the change
# -----------------------------------------------------------------------------
# As make views: GDS, LEF, netlist, Liberty and SPEF per corner and the
# SDC of each mode, the tile's from the start files and the changed top's
# from its folder, gathered under ECO_DIR/views and listed with their size
# and SHA-256 in its manifest.txt.
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-handoff
eco-handoff: eco-views
	$(call gather_views,$(ECO_DIR),$(ECO_VIEWS_DIR))

else

.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "[eco] $@ builds a named change: make $@ ECO=NAME, with the change in eco/NAME"; exit 1

endif
