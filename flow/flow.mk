# Layout through placement

LAYOUT_RUN ?= openroad -no_init -exit
THREADS ?= 8
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_NETLIST ?= build/raster_tile/synth/raster_tile.v
TOP_NETLIST ?= build/raster_partition/synth/raster_partition.v
TILE_SDC ?= constraints/raster_tile.sdc
TILE_VIEWS_SDC ?= constraints/raster_tile_views.sdc
TOP_SDC ?= constraints/raster_partition.sdc
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -gui
CHECK_RUN ?= openroad -no_init -exit

TILE_ABSTRACT = build/raster_tile/abstract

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

# Settings passed to every stage of a level
build/raster_tile/%: export DESIGN = raster_tile
build/raster_tile/%: export NETLIST = $(TILE_NETLIST)
build/raster_tile/%: export SDC = $(TILE_SDC)
build/raster_tile/abstract/%: export SDC = $(TILE_VIEWS_SDC)
build/raster_partition/%: export DESIGN = raster_partition
build/raster_partition/%: export NETLIST = $(TOP_NETLIST)
build/raster_partition/%: export SDC = $(TOP_SDC)
build/raster_partition/%: export TILE_LEF = $(TILE_ABSTRACT)/raster_tile.lef
build/raster_partition/%: export TILE_LIB = $(TILE_ABSTRACT)/raster_tile_slow.lib
build/%: export PLATFORM_DIR = $(ASAP7_DIR)
build/%: export FLOW_THREADS = $(THREADS)

# Lines of a stage's log that make prints
STAGE_SUMMARY = ^(Cell area|Core |Die |Tile order|Top cells|Removed|Placed |Swapped|Joined|Chain|VDD:|VSS:|worst slack|tns |Cells |Wrote)

# Inputs of every stage of a level
FLOW_COMMON = flow/open_design.tcl flow/settings_asap7.tcl
tile_inputs = $(FLOW_COMMON) flow/settings_raster_tile.tcl $(TILE_SDC)
top_inputs = $(FLOW_COMMON) flow/settings_raster_partition.tcl $(TOP_SDC) $(TILE_ABSTRACT)/raster_tile.lef

# Rule of one stage: $(1) level, $(2) short name, $(3) stage, $(4) the stage's first input
# Each stage reads the last stage's checkpoint and writes its own, with its log, into build/LEVEL/STAGE/.
define layout_stage
.PHONY: $(3)-$(2)
$(3)-$(2): build/$(1)/$(3)/$(1).odb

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

# Top stages
$(eval $(call layout_stage,raster_partition,top,floorplan,$(TOP_NETLIST)))
$(eval $(call layout_stage,raster_partition,top,pdn,build/raster_partition/floorplan/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,pins,build/raster_partition/pdn/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,scan,build/raster_partition/pins/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,place,build/raster_partition/scan/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,stitch,build/raster_partition/place/raster_partition.odb))
$(eval $(call layout_stage,raster_partition,top,legalize,build/raster_partition/stitch/raster_partition.odb))

# Floorplan and scan check of each placed level
.PHONY: check-floorplan-tile check-floorplan-top pictures
check-floorplan-tile: build/raster_tile/legalize/raster_tile.odb
	DESIGN=raster_tile DEF=build/raster_tile/legalize/raster_tile.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

check-floorplan-top: build/raster_partition/legalize/raster_partition.odb
	DESIGN=raster_partition DEF=build/raster_partition/legalize/raster_partition.def PLATFORM_DIR=$(ASAP7_DIR) \
	  TILE_LEF=$(TILE_ABSTRACT)/raster_tile.lef $(CHECK_RUN) scripts/check_floorplan.tcl

# Layout pictures of both levels
pictures: build/raster_tile/layout.png build/raster_partition/layout.png

build/raster_tile/layout.png: build/raster_tile/legalize/raster_tile.odb scripts/draw_layout.tcl
	DESIGN=raster_tile DEF=build/raster_tile/legalize/raster_tile.def PLATFORM_DIR=$(ASAP7_DIR) \
	  IMAGE=$@ IMAGE_WIDTH=300 $(PICTURE_RUN) scripts/draw_layout.tcl > $(@D)/layout_png.log 2>&1

build/raster_partition/layout.png: build/raster_partition/legalize/raster_partition.odb scripts/draw_layout.tcl
	DESIGN=raster_partition DEF=build/raster_partition/legalize/raster_partition.def PLATFORM_DIR=$(ASAP7_DIR) \
	  TILE_LEF=$(TILE_ABSTRACT)/raster_tile.lef IMAGE=$@ IMAGE_WIDTH=1600 $(PICTURE_RUN) scripts/draw_layout.tcl > $(@D)/layout_png.log 2>&1

# Show that the check fails on a tile whose chain pins are not level
.PHONY: check-floorplan-moved-pin
check-floorplan-moved-pin: build/raster_tile/legalize/raster_tile.odb
	@mkdir -p build/raster_tile/check
	DEF=build/raster_tile/legalize/raster_tile.def BAD_DEF=build/raster_tile/check/moved_pin.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) tests/cases/floorplan_moved_pin.tcl > build/raster_tile/check/moved_pin.log 2>&1
	! DESIGN=raster_tile DEF=build/raster_tile/check/moved_pin.def PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
