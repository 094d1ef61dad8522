# Power breakdown of the partition by group

# Final netlists and parasitics of both levels, and the sign-off runs whose workload activity is reused
POWER_TILE_DIR    ?= build/raster_tile/final
POWER_TOP_DIR     ?= build/raster_partition/final
POWER_SIGNOFF_DIR ?= build/signoff
POWER_DIR         ?= build/power
POWER_THREADS      = 4
POWER_INPUTS = $(POWER_TILE_DIR)/raster_tile.v $(POWER_TILE_DIR)/raster_tile.spef \
  $(POWER_TOP_DIR)/raster_partition.v $(POWER_TOP_DIR)/raster_partition.spef \
  $(POWER_SIGNOFF_DIR)/raster_tile/activity/activity.tcl $(POWER_SIGNOFF_DIR)/raster_tile/report.json \
  $(POWER_SIGNOFF_DIR)/raster_partition/activity/activity.tcl $(POWER_SIGNOFF_DIR)/raster_partition/report.json

.PHONY: power-breakdown
power-breakdown: override THREADS = $(POWER_THREADS)

# Break the power at TT down into the tiles, the SRAMs and the top's clock network, registers and logic
power-breakdown:
	@for file in $(POWER_INPUTS); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@echo "$@: $(POWER_TILE_DIR) in every tile copy of $(POWER_TOP_DIR), log in $(POWER_DIR)/power_breakdown.log"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(ASAP7_DIR) SDC=$(TOP_SDC) OUT_DIR=$(POWER_DIR) LIMITS=signoff/raster_partition.limits.toml \
	  TILE_NETLIST=$(POWER_TILE_DIR)/raster_tile.v TILE_SPEF=$(POWER_TILE_DIR)/raster_tile.spef \
	  TOP_NETLIST=$(POWER_TOP_DIR)/raster_partition.v TOP_SPEF=$(POWER_TOP_DIR)/raster_partition.spef \
	  TILE_ACTIVITY=$(POWER_SIGNOFF_DIR)/raster_tile/activity/activity.tcl \
	  TOP_ACTIVITY=$(POWER_SIGNOFF_DIR)/raster_partition/activity/activity.tcl \
	  TILE_REPORT=$(POWER_SIGNOFF_DIR)/raster_tile/report.json TOP_REPORT=$(POWER_SIGNOFF_DIR)/raster_partition/report.json \
	  $(LAYOUT_RUN) scripts/power_breakdown.tcl > $(POWER_DIR)/power_breakdown.log 2>&1; \
	  status=$$?; \
	  grep -E "^(POWER|power breakdown|Error|\[ERROR)" $(POWER_DIR)/power_breakdown.log; \
	  echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^power breakdown: done" $(POWER_DIR)/power_breakdown.log; then exit 1; fi
