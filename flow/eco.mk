# A functional ECO on a routed top, as release 1.1 was made on the base's top
# The next ECO names its patches (RTL, bench and design file, applied with patch -p1 to a copy of the sources),
# the synthesized netlist of the base and the base's routed database. Release 1.1's patches are folded into
# rtl/ and tb/; with none named, the stages find no changed cone.

ECO_PATCHES ?=
ECO_SOURCE   = build/eco_source
ECO_DIR      = build/raster_partition_eco
ECO_START   ?= build/raster_partition/final/raster_partition.odb
ECO_BASE    ?= build/raster_partition/synth/raster_partition.v
ECO_NETLIST  = $(ECO_DIR)/synth/raster_partition.v
ECO_TOP_RTL  = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
BENCH_FILES  = $(sort $(wildcard tb/*.sv tb/*.txt))

# Copy the RTL, the bench and the design file, and apply the release's patches
# The copy's design file names the patched sources, so that the ECO's sign-off reads them.
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call record_inputs,$(ECO_PATCHES) $(TOP_RTL) $(BENCH_FILES) design.json,)

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha256
	@echo "eco-source: $(ECO_PATCHES) on a copy in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCE) < $$patch || { echo "eco-source: $$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@sed -i -E 's#"(rtl|tb)/#"$(ECO_SOURCE)/\1/#' $@
	@echo "eco-source: $$(grep -c '"$(ECO_SOURCE)/' $@) paths in $@"

# Cones that changed, found by comparing the base's synthesized top with the patched one
ECO_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(TILE_VIEWS_DIR)/raster_tile.lef

$(ECO_DIR)/cones/cones.tcl: flow/eco_cones.py $(ECO_NETLIST) $(ECO_BASE)
	@mkdir -p $(@D)
	@echo "eco-compare: flow/eco_cones.py, log in $(@D)/compare.log"
	@$(PYTHON_EXE) flow/eco_cones.py --old $(ECO_BASE) --new $(ECO_NETLIST) --lef $(filter %.lef,$(ECO_LEFS)) \
	  --lib $(SLOW_LIBS) --out $@ > $(@D)/compare.log 2>&1 || { tail -n 20 $(@D)/compare.log; rm -f $@; exit 1; }
	@grep -h "changed\|new register\|points" $(@D)/compare.log

# Settings of every ECO stage: the top on the routed tile's views, timed at SS and FF
$(ECO_DIR)/%: export DESIGN = raster_partition
$(ECO_DIR)/%: export NETLIST = $(ECO_NETLIST)
$(ECO_DIR)/%: export SDC = $(TOP_SDC)
$(ECO_DIR)/%: export TILE_VIEWS = $(TILE_VIEWS_DIR)
$(ECO_DIR)/%: export CORNERS = SS FF
$(ECO_DIR)/%: export ECO_CONES = $(ECO_DIR)/cones/cones.tcl
$(ECO_DIR)/%: export ECO_DIR := $(ECO_DIR)

eco_inputs = $(FLOW_COMMON) flow/settings_raster_partition.tcl $(TOP_SDC)

# Rule of one ECO stage: $(1) stage, $(2) its script and helpers, $(3) its inputs
define eco_stage
.PHONY: eco-$(1)
eco-$(1):
	$$(MAKE) $$(FINAL_VIEWS) $(ECO_DIR)/$(1)/raster_partition.odb

$(ECO_DIR)/$(1)/raster_partition.odb: $(2) $(eco_inputs) $(3)
	@mkdir -p $$(@D)
	@echo "eco-$(1): $$(firstword $(2)), log in $$(@D)/$(1).log"
	@start=$$$$(date +%s); \
	  STAGE_DIR=$$(@D) STAGE_IN=$$(firstword $$(filter %.odb,$(3))) $$(LAYOUT_RUN) $$(firstword $(2)) \
	  > $$(@D)/$(1).log 2>&1 || { tail -n 30 $$(@D)/$(1).log; rm -f $$@; exit 1; }; \
	  grep -hE '$$(STAGE_SUMMARY)|^(Register|Point|Cells added|Cone cells|Placed new|Rerouted|Fill)' $$(@D)/$(1).log; \
	  echo "eco-$(1): done in $$$$(( $$$$(date +%s) - start )) s"
	@test -f $$@
endef

# Stages: the cones, placement of the new cells, incremental routing, timing repair, fill and the final views
$(eval $(call eco_stage,cones,flow/eco_cones.tcl,$(ECO_START) $(ECO_DIR)/cones/cones.tcl))
$(eval $(call eco_stage,place,flow/eco_place.tcl,$(ECO_DIR)/cones/raster_partition.odb))
$(eval $(call eco_stage,route,flow/eco_route.tcl,$(ECO_DIR)/place/raster_partition.odb))
$(eval $(call eco_stage,repair,flow/eco_repair.tcl flow/report_tools.tcl,$(ECO_DIR)/route/raster_partition.odb))
$(eval $(call eco_stage,fill,flow/fill.tcl,$(ECO_DIR)/repair/raster_partition.odb))
$(eval $(call eco_stage,final,flow/final.tcl flow/report_tools.tcl,$(ECO_DIR)/fill/raster_partition.odb))

# GDS of the ECO's top, with the tile's GDS as the base's release built it
$(ECO_DIR)/final/raster_partition.gds: $(ECO_DIR)/final/raster_partition.odb flow/merge_gds.py build/raster_tile/final/raster_tile.gds
	@echo "eco-gds: flow/merge_gds.py, log in $(@D)/gds.log"
	@$(MERGE_GDS) --def $(@D)/raster_partition.def \
	  --lef $(KIT_LEFS) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(TILE_VIEWS_DIR)/raster_tile.lef \
	  --gds $(KIT_GDS) build/raster_tile/final/raster_tile.gds --allow-empty 'fakeregfile_.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(@D)/gds.log

# The ECO from the base's routed top to its GDS
# Every target that reads the base's top needs the routed tile's views, or make rebuilds that top on the
# placed tile's abstract.
.PHONY: eco
eco:
	$(MAKE) $(FINAL_VIEWS) $(ECO_DIR)/final/raster_partition.gds

# Timing views of the ECO's top, each corner in a session of its own
# The SPEF is named in the recipe, since a target's variables also reach the prerequisites that it rebuilds.
ECO_VIEWS_DIR = $(ECO_DIR)/views

$(ECO_DIR)/views/%: export SDC = $(TOP_VIEWS_SDC)

.PHONY: views-eco
views-eco:
	$(MAKE) $(FINAL_VIEWS) $(ECO_VIEWS_DIR)/raster_partition.lef

$(ECO_VIEWS_DIR)/raster_partition.lef: flow/views.tcl $(eco_inputs) $(TOP_VIEWS_SDC) $(ECO_DIR)/final/raster_partition.odb
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  echo "views-eco: flow/views.tcl at $$corner, log in $(@D)/views_$$corner.log"; \
	  CORNER=$$corner STAGE_DIR=$(@D) STAGE_IN=$(ECO_DIR)/final/raster_partition.odb \
	    VIEWS_SPEF=$(ECO_DIR)/final/raster_partition.spef $(LAYOUT_RUN) flow/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -n 30 $(@D)/views_$$corner.log; rm -f $@; exit 1; }; \
	  grep -hE '$(STAGE_SUMMARY)' $(@D)/views_$$corner.log; \
	done
	@test -f $@

# Settings that point the project's checks, flat timing, view checks and power breakdown at the ECO's top
ECO_CHECKS = TOP_LAYOUT_DIR=$(ECO_DIR)/final TOP_CHECK_DIR=$(ECO_DIR)/checks SCAN_CHAINS_TOP=$(ECO_DIR)/checks/chains.svh \
  TOP_RTL_CHECKED="$(ECO_TOP_RTL)" TOP_NETLIST_CHECKED=$(ECO_NETLIST)
ECO_FLAT = FLAT_TOP_DIR=$(ECO_DIR)/final FLAT_DIR=build/flat_eco
ECO_VIEWS = TOP_FINAL_DIR=$(ECO_DIR)/final TOP_VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_CHECK_DIR=build/views_check_eco

.PHONY: checks-eco check-flat-eco check-views-eco
checks-eco: eco
	$(MAKE) $(FINAL_VIEWS) $(ECO_CHECKS) CHECK_STAGE=final checks

check-flat-eco: eco
	$(MAKE) $(ECO_FLAT) check-flat

check-views-eco: views-eco
	$(MAKE) $(ECO_VIEWS) check-views-top

# Hand-off of the ECO's release: the ECO's top, and the tile as its base built it
# Every file carries the release in its name; cells, pins and library names stay those of the base.
ECO_RELEASE ?= 1.1
HANDOFF_ECO_DIR = build/handoff/release_$(ECO_RELEASE)

.PHONY: handoff-eco
handoff-eco: views-eco
	@rm -rf $(HANDOFF_ECO_DIR) && mkdir -p $(HANDOFF_ECO_DIR)/raster_tile $(HANDOFF_ECO_DIR)/raster_partition
	@for ext in gds v spef def; do \
	  cp build/raster_tile/final/raster_tile.$$ext $(HANDOFF_ECO_DIR)/raster_tile/raster_tile_$(ECO_RELEASE).$$ext; \
	  cp $(ECO_DIR)/final/raster_partition.$$ext $(HANDOFF_ECO_DIR)/raster_partition/raster_partition_$(ECO_RELEASE).$$ext; \
	done
	@for view in .lef _slow.lib _typical.lib _fast.lib; do \
	  cp $(TILE_VIEWS_DIR)/raster_tile$$view $(HANDOFF_ECO_DIR)/raster_tile/raster_tile_$(ECO_RELEASE)$$view; \
	  cp $(ECO_VIEWS_DIR)/raster_partition$$view $(HANDOFF_ECO_DIR)/raster_partition/raster_partition_$(ECO_RELEASE)$$view; \
	done
	@cp flow/raster_tile.pins $(HANDOFF_ECO_DIR)/raster_tile/raster_tile_$(ECO_RELEASE).pins
	@cp flow/raster_partition.pins $(HANDOFF_ECO_DIR)/raster_partition/raster_partition_$(ECO_RELEASE).pins
	@mkdir -p $(HANDOFF_ECO_DIR)/sdc
	@$(call handoff_sdc_eco,raster_tile,$(TILE_SDC),func,build/raster_tile/final/raster_tile.odb,raster_tile/raster_tile_$(ECO_RELEASE))
	@$(call handoff_sdc_eco,raster_tile,$(TILE_SDC),shift,build/raster_tile/final/raster_tile.odb,raster_tile/raster_tile_$(ECO_RELEASE))
	@$(call handoff_sdc_eco,raster_partition,$(TOP_SDC),func,$(ECO_DIR)/final/raster_partition.odb,raster_partition/raster_partition_$(ECO_RELEASE))
	@$(call handoff_sdc_eco,raster_partition,$(TOP_SDC),shift,$(ECO_DIR)/final/raster_partition.odb,raster_partition/raster_partition_$(ECO_RELEASE))
	@rm -rf $(HANDOFF_ECO_DIR)/sdc
	@ls $(HANDOFF_ECO_DIR)/*

# Write one level's constraints in one mode for the ECO's release: $(1) level, $(2) SDC, $(3) mode, $(4) database, $(5) name
define handoff_sdc_eco
echo "handoff-eco: $(1) constraints in the $(3) mode"; \
DESIGN=$(1) SDC=$(2) TILE_VIEWS=$(TILE_VIEWS_DIR) PLATFORM_DIR=$(ASAP7_DIR) FLOW_THREADS=$(THREADS) CORNERS=SS \
  STAGE_DIR=$(HANDOFF_ECO_DIR)/sdc STAGE_IN=$(4) HANDOFF_MODE=$(3) \
  HANDOFF_SDC=$(HANDOFF_ECO_DIR)/$(5)_$(3).sdc $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(HANDOFF_ECO_DIR)/sdc/$(1)_$(3).log 2>&1 \
  || { tail -n 20 $(HANDOFF_ECO_DIR)/sdc/$(1)_$(3).log; exit 1; }
endef

# Layout picture of the ECO's top
.PHONY: picture-eco
picture-eco: eco
	DESIGN=raster_partition DEF=$(ECO_DIR)/final/raster_partition.def PLATFORM_DIR=$(ASAP7_DIR) \
	  TILE_LEF=$(TILE_VIEWS_DIR)/raster_tile.lef IMAGE=$(ECO_DIR)/layout.png IMAGE_WIDTH=1600 \
	  $(PYTHON_EXE) scripts/draw_layout.py > $(ECO_DIR)/layout_png.log 2>&1
