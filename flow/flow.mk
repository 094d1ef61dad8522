# Layout through placement

LAYOUT_RUN ?= openroad -no_init -exit
THREADS ?= 8
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_NETLIST ?= build/raster_tile/synth/raster_tile.v
TOP_NETLIST ?= build/raster_partition/synth/raster_partition.v
TILE_SDC ?= constraints/raster_tile.sdc
TILE_VIEWS_SDC ?= constraints/raster_tile_views.sdc
TOP_SDC ?= constraints/raster_partition.sdc
CHECK_RUN ?= openroad -no_init -exit
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

TILE_ABSTRACT = build/raster_tile/abstract
TILE_VIEWS_DIR = build/raster_tile/views

# Views of the tile that the top reads: the placed tile's abstract for the early flow, and the
# routed tile's views for the final flow, which final-top selects
TILE_VIEWS ?= $(TILE_ABSTRACT)

# Scripts of each stage
floorplan_tile_scripts = flow/tile_floorplan.tcl flow/floorplan_tools.tcl flow/make_tracks.tcl
pdn_tile_scripts = flow/tile_pdn.tcl
pins_tile_scripts = flow/pins.tcl flow/pin_tools.tcl flow/raster_tile.pins
scan_tile_scripts = flow/scan_swap.tcl
place_tile_scripts = flow/place.tcl
stitch_tile_scripts = flow/scan_stitch.tcl
legalize_tile_scripts = flow/legalize.tcl
floorplan_top_scripts = flow/top_floorplan.tcl flow/floorplan_tools.tcl flow/make_tracks.tcl
pdn_top_scripts = flow/top_pdn.tcl
pins_top_scripts = flow/pins.tcl flow/pin_tools.tcl flow/raster_partition.pins
scan_top_scripts = flow/scan_swap.tcl
place_top_scripts = flow/place.tcl
stitch_top_scripts = flow/scan_stitch.tcl
legalize_top_scripts = flow/legalize.tcl
cts_tile_scripts = flow/tile_cts.tcl flow/report_tools.tcl flow/clock_tools.tcl
groute_tile_scripts = flow/groute.tcl flow/report_tools.tcl
droute_tile_scripts = flow/droute.tcl
eco_tile_scripts = flow/eco.tcl flow/report_tools.tcl $(ROUTED_REPAIR)
fill_tile_scripts = flow/fill.tcl
final_tile_scripts = flow/final.tcl flow/report_tools.tcl
cts_top_scripts = flow/top_cts.tcl flow/report_tools.tcl flow/clock_tools.tcl flow/spares.tcl
groute_top_scripts = flow/groute.tcl flow/report_tools.tcl
droute_top_scripts = flow/droute.tcl
eco_top_scripts = flow/eco.tcl flow/report_tools.tcl $(ROUTED_REPAIR)
fill_top_scripts = flow/fill.tcl
final_top_scripts = flow/final.tcl flow/report_tools.tcl

# Settings passed to every stage of a level
build/raster_tile/%: export DESIGN = raster_tile
build/raster_tile/%: export NETLIST = $(TILE_NETLIST)
build/raster_tile/%: export SDC = $(TILE_SDC)
build/raster_tile/abstract/%: export SDC = $(TILE_VIEWS_SDC)
build/raster_tile/views/%: export SDC = $(TILE_VIEWS_SDC)
build/raster_partition/%: export DESIGN = raster_partition
build/raster_partition/%: export NETLIST = $(TOP_NETLIST)
build/raster_partition/%: export SDC = $(TOP_SDC)
build/raster_partition/%: export TILE_VIEWS := $(TILE_VIEWS)
build/%: export PLATFORM_DIR = $(ASAP7_DIR)
build/%: export FLOW_THREADS = $(THREADS)

# Time the stages at SS, and from the clock tree on at SS and FF, so that hold is repaired at both
# Every stage sets its corners, since a stage built for a later one would otherwise take the later one's.
ROUTE_STAGES = cts groute droute eco fill final
build/%: export CORNERS = SS
$(foreach stage,$(ROUTE_STAGES),build/raster_tile/$(stage)/% build/raster_partition/$(stage)/%): export CORNERS = SS FF

# Lines of a stage's log that make prints
STAGE_SUMMARY = ^(Cell area|Core |Die |Tile order|Top cells|Removed|Placed |Swapped|Joined|Chain|VDD:|VSS:|worst slack|tns |Cells |Wrote|Slack at|TNS |Clock .* at|Tile clock|Register clock|Hold buffers|Router violations|Overflow|SRAM clock|Spare cells)

# Inputs of every stage of a level
FLOW_COMMON = flow/open_design.tcl flow/settings_asap7.tcl
tile_inputs = $(FLOW_COMMON) flow/settings_raster_tile.tcl $(TILE_SDC)
top_inputs = $(FLOW_COMMON) flow/settings_raster_partition.tcl $(TOP_SDC) build/raster_partition/tile_views.sha256

# Rule of one stage: $(1) level, $(2) short name, $(3) stage, $(4) the stage's first input
# Each stage reads the last stage's checkpoint and writes its own, with its log, into build/LEVEL/STAGE/.
# The final stage's targets, final-tile and final-top, go on to the GDS and are written below.
define layout_stage
ifneq ($(3),final)
.PHONY: $(3)-$(2)
$(3)-$(2): build/$(1)/$(3)/$(1).odb
endif

build/$(1)/$(3)/$(1).odb: $$($(3)_$(2)_scripts) $$($(2)_inputs) $(4)
	@mkdir -p $$(@D)
	@echo "$(3)-$(2): $$(firstword $$($(3)_$(2)_scripts)), log in $$(@D)/$(3).log"
	@start=$$$$(date +%s); \
	  STAGE_DIR=$$(@D) STAGE_IN=$(filter %.odb,$(4)) $$(LAYOUT_RUN) $$(firstword $$($(3)_$(2)_scripts)) \
	  > $$(@D)/$(3).log 2>&1 || { tail -n 30 $$(@D)/$(3).log; rm -f $$@; exit 1; }; \
	  grep -hE '$$(STAGE_SUMMARY)' $$(@D)/$(3).log; \
	  echo "$(3)-$(2): done in $$$$(( $$$$(date +%s) - start )) s"
	@test -f $$@
endef

# Tile stages
$(eval $(call layout_stage,raster_tile,tile,floorplan,$(TILE_NETLIST)))
$(eval $(call layout_stage,raster_tile,tile,pdn,build/raster_tile/floorplan/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,pins,build/raster_tile/pdn/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,scan,build/raster_tile/pins/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,place,build/raster_tile/scan/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,stitch,build/raster_tile/place/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,legalize,build/raster_tile/stitch/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,cts,build/raster_tile/legalize/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,groute,build/raster_tile/cts/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,droute,build/raster_tile/groute/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,eco,build/raster_tile/droute/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,fill,build/raster_tile/eco/raster_tile.odb))
$(eval $(call layout_stage,raster_tile,tile,final,build/raster_tile/fill/raster_tile.odb))

# Tile abstract and slow view for the top
.PHONY: abstract-tile
abstract-tile: $(TILE_ABSTRACT)/raster_tile.lef

$(TILE_ABSTRACT)/raster_tile.lef: flow/abstract.tcl $(tile_inputs) $(TILE_VIEWS_SDC) build/raster_tile/legalize/raster_tile.odb
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  echo "abstract-tile: flow/abstract.tcl at $$corner, log in $(@D)/abstract_$$corner.log"; \
	  CORNER=$$corner STAGE_DIR=$(@D) STAGE_IN=build/raster_tile/legalize/raster_tile.odb $(LAYOUT_RUN) flow/abstract.tcl \
	    > $(@D)/abstract_$$corner.log 2>&1 || { tail -n 30 $(@D)/abstract_$$corner.log; rm -f $@; exit 1; }; \
	  grep -hE '$(STAGE_SUMMARY)' $(@D)/abstract_$$corner.log; \
	done
	@test -f $@

# Record which tile views the top reads, by content, so that a change of views rebuilds the top
# and an unchanged rebuild of them does not
build/raster_partition/tile_views.sha256: FORCE $(TILE_VIEWS)/raster_tile.lef
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(TILE_VIEWS)/raster_tile,.lef _slow.lib _typical.lib _fast.lib) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile views: $(TILE_VIEWS)"; fi
FORCE:

# Top stages
$(eval $(call layout_stage,raster_partition,top,floorplan,$(TOP_NETLIST)))
$(eval $(call layout_stage,raster_partition,top,pdn,build/raster_partition/floorplan/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,pins,build/raster_partition/pdn/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,scan,build/raster_partition/pins/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,place,build/raster_partition/scan/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,stitch,build/raster_partition/place/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,legalize,build/raster_partition/stitch/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,cts,build/raster_partition/legalize/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,groute,build/raster_partition/cts/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,droute,build/raster_partition/groute/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,eco,build/raster_partition/droute/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,fill,build/raster_partition/eco/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,final,build/raster_partition/fill/raster_partition.odb))

# GDS of each level: the routed DEF with the cells' GDS, and at the top the tile's
# The fakeregfile has no GDS and stays an empty cell.
KIT_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MERGE_GDS = $(PYTHON_EXE) flow/merge_gds.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt

build/raster_tile/final/raster_tile.gds: build/raster_tile/final/raster_tile.odb flow/merge_gds.py
	@echo "gds-tile: flow/merge_gds.py, log in $(@D)/gds.log"
	@$(MERGE_GDS) --def $(@D)/raster_tile.def --lef $(KIT_LEFS) --gds $(KIT_GDS) --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(@D)/gds.log

build/raster_partition/final/raster_partition.gds: build/raster_partition/final/raster_partition.odb flow/merge_gds.py \
  build/raster_tile/final/raster_tile.gds
	@echo "gds-top: flow/merge_gds.py, log in $(@D)/gds.log"
	@$(MERGE_GDS) --def $(@D)/raster_partition.def \
	  --lef $(KIT_LEFS) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(TILE_VIEWS)/raster_tile.lef \
	  --gds $(KIT_GDS) build/raster_tile/final/raster_tile.gds --allow-empty 'fakeregfile_.*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(@D)/gds.log

# Tile views for the top from the routed tile, each corner in a session of its own
.PHONY: views-tile
views-tile: $(TILE_VIEWS_DIR)/raster_tile.lef

$(TILE_VIEWS_DIR)/raster_tile.lef: flow/views.tcl $(tile_inputs) $(TILE_VIEWS_SDC) build/raster_tile/final/raster_tile.odb
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  echo "views-tile: flow/views.tcl at $$corner, log in $(@D)/views_$$corner.log"; \
	  CORNER=$$corner STAGE_DIR=$(@D) STAGE_IN=build/raster_tile/final/raster_tile.odb $(LAYOUT_RUN) flow/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -n 30 $(@D)/views_$$corner.log; rm -f $@; exit 1; }; \
	  grep -hE '$(STAGE_SUMMARY)' $(@D)/views_$$corner.log; \
	done
	@test -f $@

# Partition views for chip integration, each corner in a session of its own
TOP_VIEWS_DIR = build/raster_partition/views
TOP_VIEWS_SDC ?= constraints/raster_partition_views.sdc
build/raster_partition/views/%: export SDC = $(TOP_VIEWS_SDC)

.PHONY: views-top
views-top: $(TOP_VIEWS_DIR)/raster_partition.lef

$(TOP_VIEWS_DIR)/raster_partition.lef: flow/views.tcl $(top_inputs) $(TOP_VIEWS_SDC) build/raster_partition/final/raster_partition.odb
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  echo "views-top: flow/views.tcl at $$corner, log in $(@D)/views_$$corner.log"; \
	  CORNER=$$corner STAGE_DIR=$(@D) STAGE_IN=build/raster_partition/final/raster_partition.odb $(LAYOUT_RUN) flow/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -n 30 $(@D)/views_$$corner.log; rm -f $@; exit 1; }; \
	  grep -hE '$(STAGE_SUMMARY)' $(@D)/views_$$corner.log; \
	done
	@test -f $@

# Both levels to GDS, the top on the routed tile's views
.PHONY: final-tile final-top layout
final-tile: build/raster_tile/final/raster_tile.gds

# Make's settings for a top on the routed tile's views; every target that reads the final top needs them, or
# make rebuilds the top on the placed tile's abstract
FINAL_VIEWS = TILE_VIEWS=$(TILE_VIEWS_DIR) TILE_LIB_SLOW=$(TILE_VIEWS_DIR)/raster_tile_slow.lib

final-top: views-tile
	$(MAKE) $(FINAL_VIEWS) build/raster_partition/final/raster_partition.gds

layout:
	$(MAKE) final-tile views-tile
	$(MAKE) final-top

# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, parasitics, DEF, the constraints of
# each mode and the pin order
RELEASE ?= 2.0
HANDOFF_DIR = build/handoff/release_$(RELEASE)

# Write one level's constraints in one mode: $(1) level, $(2) its SDC, $(3) mode
define handoff_sdc
echo "handoff-sdc: $(1) in the $(3) mode"; \
DESIGN=$(1) SDC=$(2) TILE_VIEWS=$(TILE_VIEWS_DIR) PLATFORM_DIR=$(ASAP7_DIR) FLOW_THREADS=$(THREADS) CORNERS=SS \
  STAGE_DIR=$(HANDOFF_DIR)/$(1) STAGE_IN=build/$(1)/final/$(1).odb HANDOFF_MODE=$(3) \
  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(RELEASE)_$(3).sdc $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/sdc_$(3).log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/$(1)/sdc_$(3).log; exit 1; }
endef

# Every file carries the release in its name, so that releases can stand side by side; cell, pin and library
# names inside the files do not change
.PHONY: handoff handoff-sdc
handoff: layout
	$(MAKE) $(FINAL_VIEWS) views-top
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/raster_tile $(HANDOFF_DIR)/raster_partition
	@for ext in gds v spef def; do \
	  cp build/raster_tile/final/raster_tile.$$ext $(HANDOFF_DIR)/raster_tile/raster_tile_$(RELEASE).$$ext; \
	  cp build/raster_partition/final/raster_partition.$$ext $(HANDOFF_DIR)/raster_partition/raster_partition_$(RELEASE).$$ext; \
	done
	@for view in .lef _slow.lib _typical.lib _fast.lib; do \
	  cp $(TILE_VIEWS_DIR)/raster_tile$$view $(HANDOFF_DIR)/raster_tile/raster_tile_$(RELEASE)$$view; \
	  cp $(TOP_VIEWS_DIR)/raster_partition$$view $(HANDOFF_DIR)/raster_partition/raster_partition_$(RELEASE)$$view; \
	done
	@cp flow/raster_tile.pins $(HANDOFF_DIR)/raster_tile/raster_tile_$(RELEASE).pins
	@cp flow/raster_partition.pins $(HANDOFF_DIR)/raster_partition/raster_partition_$(RELEASE).pins
	$(MAKE) handoff-sdc

# Write each level's constraints in each mode, with the sign-off helper's values resolved, into the hand-off
handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)/raster_tile $(HANDOFF_DIR)/raster_partition
	@$(call handoff_sdc,raster_tile,$(TILE_SDC),func)
	@$(call handoff_sdc,raster_tile,$(TILE_SDC),shift)
	@$(call handoff_sdc,raster_partition,$(TOP_SDC),func)
	@$(call handoff_sdc,raster_partition,$(TOP_SDC),shift)
	@rm -f $(HANDOFF_DIR)/*/sdc_*.log
	@ls $(HANDOFF_DIR)/*

# Floorplan and scan check of each placed level
.PHONY: check-floorplan-tile check-floorplan-top pictures
check-floorplan-tile: build/raster_tile/legalize/raster_tile.odb
	DESIGN=raster_tile DEF=build/raster_tile/legalize/raster_tile.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

check-floorplan-top: build/raster_partition/legalize/raster_partition.odb
	DESIGN=raster_partition DEF=build/raster_partition/legalize/raster_partition.def PLATFORM_DIR=$(ASAP7_DIR) \
	  TILE_LEF=$(TILE_ABSTRACT)/raster_tile.lef $(CHECK_RUN) scripts/check_floorplan.tcl

# Layout pictures of both levels, from the routed layouts unless PICTURE_STAGE names another stage
PICTURE_STAGE ?= final
pictures:
	$(MAKE) $(FINAL_VIEWS) build/raster_tile/layout.png build/raster_partition/layout.png

build/raster_tile/layout.png: build/raster_tile/$(PICTURE_STAGE)/raster_tile.odb scripts/draw_layout.py
	DESIGN=raster_tile DEF=build/raster_tile/$(PICTURE_STAGE)/raster_tile.def PLATFORM_DIR=$(ASAP7_DIR) \
	  IMAGE=$@ IMAGE_WIDTH=892 $(PYTHON_EXE) scripts/draw_layout.py > $(@D)/layout_png.log 2>&1

build/raster_partition/layout.png: build/raster_partition/$(PICTURE_STAGE)/raster_partition.odb scripts/draw_layout.py
	DESIGN=raster_partition DEF=build/raster_partition/$(PICTURE_STAGE)/raster_partition.def PLATFORM_DIR=$(ASAP7_DIR) \
	  TILE_LEF=$(TILE_VIEWS)/raster_tile.lef IMAGE=$@ IMAGE_WIDTH=1600 $(PYTHON_EXE) scripts/draw_layout.py > $(@D)/layout_png.log 2>&1

# Show that the check fails on a tile whose core was grown until its placed utilization lies just below 58%,
# and on that item alone
.PHONY: check-floorplan-underfilled
check-floorplan-underfilled: build/raster_tile/legalize/raster_tile.odb
	@mkdir -p build/raster_tile/check
	DEF=build/raster_tile/legalize/raster_tile.def BAD_DEF=build/raster_tile/check/underfilled.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) tests/cases/floorplan_underfilled.tcl > build/raster_tile/check/underfilled.log 2>&1
	@grep "^Added" build/raster_tile/check/underfilled.log
	! DESIGN=raster_tile DEF=build/raster_tile/check/underfilled.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > build/raster_tile/check/underfilled_check.log 2>&1
	@grep "^MISS" build/raster_tile/check/underfilled_check.log
	@test "$$(grep -c '^MISS' build/raster_tile/check/underfilled_check.log)" = 1 && \
	  grep -q '^MISS placed utilization' build/raster_tile/check/underfilled_check.log
	@echo "$@: the floorplan check failed on the utilization alone, as it must"

# Show that the check fails on a tile whose chain pins are not level
.PHONY: check-floorplan-moved-pin
check-floorplan-moved-pin: build/raster_tile/legalize/raster_tile.odb
	@mkdir -p build/raster_tile/check
	DEF=build/raster_tile/legalize/raster_tile.def BAD_DEF=build/raster_tile/check/moved_pin.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) tests/cases/floorplan_moved_pin.tcl > build/raster_tile/check/moved_pin.log 2>&1
	! DESIGN=raster_tile DEF=build/raster_tile/check/moved_pin.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
