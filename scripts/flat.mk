# Flat timing of the partition with its tile copies

# Final netlists and parasitics of both levels
FLAT_TILE_DIR ?= build/raster_tile/final
FLAT_TOP_DIR  ?= build/raster_partition/final
FLAT_DIR       = build/flat
FLAT_INPUTS    = $(FLAT_TILE_DIR)/raster_tile.v $(FLAT_TILE_DIR)/raster_tile.spef \
  $(FLAT_TOP_DIR)/raster_partition.v $(FLAT_TOP_DIR)/raster_partition.spef

# Sessions, two side by side at four threads each
# Each session loads one corner alone, since generated latencies and views mix corners when several are loaded.
FLAT_THREADS = 4
FLAT_WAVES   = SS:func,SS:shift FF:func,FF:shift
FLAT_LINES   = ^(FLAT |flat timing: .*(took|PASS|FAIL)|Error|\[ERROR)

.PHONY: check-flat check-flat-late-tile
check-flat check-flat-late-tile: override THREADS = $(FLAT_THREADS)

# Run one session: $(1) corner, $(2) mode, $(3) log, $(4) top SPEF
define flat_session
CORNER=$(1) SIGNOFF_MODE=$(2) PLATFORM_DIR=$(ASAP7_DIR) SDC=$(TOP_SDC) \
  TILE_NETLIST=$(FLAT_TILE_DIR)/raster_tile.v TILE_SPEF=$(FLAT_TILE_DIR)/raster_tile.spef \
  TOP_NETLIST=$(FLAT_TOP_DIR)/raster_partition.v TOP_SPEF=$(4) \
  $(LAYOUT_RUN) scripts/flat_timing.tcl > $(3) 2>&1
endef

# Check that the inputs exist
define flat_inputs
@for file in $(1); do \
  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
done
endef

# Time both corners in both modes
check-flat:
	$(call flat_inputs,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*_func.* $(FLAT_DIR)/*_shift.* $(FLAT_DIR)/summary.txt
	@echo "$@: $(FLAT_TILE_DIR) in every tile copy of $(FLAT_TOP_DIR), logs in $(FLAT_DIR)"
	@for wave in $(FLAT_WAVES); do \
	  for session in $${wave//,/ }; do \
	    corner=$${session%:*}; mode=$${session#*:}; name=$${corner}_$${mode}; \
	    echo "$@: $$corner $$mode started"; \
	    ( start=$$(date +%s); \
	      $(call flat_session,$$corner,$$mode,$(FLAT_DIR)/$$name.log,$(FLAT_TOP_DIR)/raster_partition.spef); \
	      status=$$?; echo $$status > $(FLAT_DIR)/$$name.status; \
	      echo "$@: $$corner $$mode exit $$status after $$(( $$(date +%s) - start )) s" ) & \
	  done; \
	  wait; \
	done
	@status=0; \
	  for wave in $(FLAT_WAVES); do \
	    for session in $${wave//,/ }; do \
	      name=$${session/:/_}; log=$(FLAT_DIR)/$$name.log; \
	      grep -E '$(FLAT_LINES)' $$log >> $(FLAT_DIR)/summary.txt; \
	      if [ "$$(cat $(FLAT_DIR)/$$name.status 2>/dev/null)" != 0 ] || ! grep -q "^flat timing: .* PASS$$" $$log; then \
	        echo "check-flat: $$name failed, log in $$log" >> $(FLAT_DIR)/summary.txt; status=1; \
	      fi; \
	    done; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "check-flat: PASS" >> $(FLAT_DIR)/summary.txt; \
	  else echo "check-flat: FAIL" >> $(FLAT_DIR)/summary.txt; fi; \
	  cat $(FLAT_DIR)/summary.txt; \
	  exit $$status

# Show that the check fails on a top whose clock net into one tile copy is far slower
# Its resistance is multiplied by 500, which delays that copy's clock by about 150 ps, so the skew across the
# tiles exceeds its limit and the paths from a neighbour into that copy miss hold: the beat from the west or the
# ready from the east, whichever misses by more.
FLAT_CASE_DIR = $(FLAT_DIR)/case
FLAT_LATE_TILE = 6
check-flat-late-tile:
	$(call flat_inputs,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_CASE_DIR)
	@tclsh tests/cases/flat_late_tile.tcl $(FLAT_TOP_DIR)/raster_partition.spef $(FLAT_CASE_DIR)/raster_partition.spef \
	  $(FLAT_LATE_TILE) 500
	@echo "$@: SS func with the slow clock net, log in $(FLAT_CASE_DIR)/SS_func.log"
	@! $(call flat_session,SS,func,$(FLAT_CASE_DIR)/SS_func.log,$(FLAT_CASE_DIR)/raster_partition.spef)
	@grep -E "^FLAT .*(tile_skew|boundary_hold)" $(FLAT_CASE_DIR)/SS_func.log
	@grep -q "^FLAT SS func *tile_skew .* MISS" $(FLAT_CASE_DIR)/SS_func.log
	@grep -qE "^FLAT SS func *boundary_hold .* MISS *tiles ($$(( $(FLAT_LATE_TILE) - 1 ))|$$(( $(FLAT_LATE_TILE) + 1 )))->$(FLAT_LATE_TILE)," \
	  $(FLAT_CASE_DIR)/SS_func.log
	@echo "$@: the flat timing check failed, as it must"
