# Timing views against the routed levels

# Each level's views and routed layout are only read here, never rebuilt, so the targets have no file prerequisites.
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CASE_DIR   = $(VIEWS_CHECK_DIR)/case
VIEWS_CORNERS    = SS FF
VIEWS_THREADS    = 4
VIEWS_LINES      = ^(VIEWS |FAIL |check views: (.*(PASS|FAIL)|the budgets)|Error|\[ERROR)

# A view may differ from its routed level by 10 ps at any port, at setup and at hold, and at the first and last
# clock sink: 1% of the core period, and below the smallest hold slack that sign-off reads at either level
# (11.2 ps at the top), so that an error of the view cannot hide a hold miss a level up.
VIEWS_TOLERANCE  = 10

VIEWS_TARGETS = check-views check-views-tile check-views-top check-views-must-fail check-views-shifted-arc \
  check-views-wrong-corner
.PHONY: $(VIEWS_TARGETS)
$(VIEWS_TARGETS): override THREADS = $(VIEWS_THREADS)

check-views: check-views-tile check-views-top
check-views-must-fail: check-views-shifted-arc check-views-wrong-corner

# Routed layout of each level
TOP_FINAL_DIR ?= build/raster_partition/final
final_dir_raster_tile = build/raster_tile/final
final_dir_raster_partition = $(TOP_FINAL_DIR)

# View names of the corners
views_name_SS = slow
views_name_TT = typical
views_name_FF = fast

# Time one level at one corner, first the view, then the routed level, which compares the two:
# $(1) level, $(2) corner, $(3) view, $(4) constraints, $(5) folder, $(6) the tile's view name at the corner
define views_sessions
DESIGN=$(1) CORNER=$(2) PLATFORM_DIR=$(ASAP7_DIR) SDC=$(4) NETLIST=$(final_dir_$(1))/$(1).v \
  VIEWS_MODEL=view VIEW_LIB=$(3) RESULTS=$(5)/$(1)_$(2)_view.txt \
  $(LAYOUT_RUN) scripts/check_views.tcl > $(5)/$(1)_$(2)_view.log 2>&1 && \
DESIGN=$(1) CORNER=$(2) PLATFORM_DIR=$(ASAP7_DIR) SDC=$(4) NETLIST=$(final_dir_$(1))/$(1).v \
  SPEF=$(final_dir_$(1))/$(1).spef TILE_LIB=$(TILE_VIEWS_DIR)/raster_tile_$(6).lib \
  VIEWS_MODEL=routed RESULTS=$(5)/$(1)_$(2)_routed.txt VIEW_RESULTS=$(5)/$(1)_$(2)_view.txt \
  TOLERANCE=$(VIEWS_TOLERANCE) $(LAYOUT_RUN) scripts/check_views.tcl > $(5)/$(1)_$(2)_routed.log 2>&1
endef

# Check that the inputs exist
define views_inputs
@for file in $(1); do \
  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
done
endef

# Check every corner of one level: $(1) level, $(2) views folder, $(3) constraints
define views_level
$(call views_inputs,$(sort $(final_dir_$(1))/$(1).v $(final_dir_$(1))/$(1).spef \
  $(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(views_name_$(corner)).lib \
  $(TILE_VIEWS_DIR)/raster_tile_$(views_name_$(corner)).lib)))
@mkdir -p $(VIEWS_CHECK_DIR)
@rm -f $(VIEWS_CHECK_DIR)/$(1)_*
@echo "$@: $(2) against $(final_dir_$(1)), logs in $(VIEWS_CHECK_DIR)"
@status=0; \
  for pair in $(foreach corner,$(VIEWS_CORNERS),$(corner):$(views_name_$(corner))); do \
    corner=$${pair%:*}; name=$${pair#*:}; start=$$(date +%s); \
    $(call views_sessions,$(1),$${corner},$(2)/$(1)_$${name}.lib,$(3),$(VIEWS_CHECK_DIR),$${name}); \
    result=$$?; \
    grep -hE '$(VIEWS_LINES)' $(VIEWS_CHECK_DIR)/$(1)_$${corner}_view.log $(VIEWS_CHECK_DIR)/$(1)_$${corner}_routed.log \
      2> /dev/null | tee -a $(VIEWS_CHECK_DIR)/$(1)_summary.txt; \
    echo "$@: $$corner exit $$result after $$(( $$(date +%s) - start )) s"; \
    if [ $$result -ne 0 ] || ! grep -q "^check views: $(1) $$corner PASS" $(VIEWS_CHECK_DIR)/$(1)_$${corner}_routed.log; then \
      status=1; \
    fi; \
  done; \
  if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi | tee -a $(VIEWS_CHECK_DIR)/$(1)_summary.txt; \
  exit $$status
endef

check-views-tile:
	$(call views_level,raster_tile,$(TILE_VIEWS_DIR),$(TILE_SDC))

check-views-top:
	$(call views_level,raster_partition,$(TOP_VIEWS_DIR),$(TOP_SDC))

# Show that the check fails on a tile view whose clock-to-output arcs of one port are 25 ps late
# The port's setup slack then reads about 26 ps worse in the view, with the 5% late derate on the arc.
VIEWS_SHIFTED_PIN = chain_out_valid
VIEWS_SHIFT       = 25
check-views-shifted-arc:
	$(call views_inputs,build/raster_tile/final/raster_tile.v build/raster_tile/final/raster_tile.spef \
	  $(TILE_VIEWS_DIR)/raster_tile_slow.lib)
	@mkdir -p $(VIEWS_CASE_DIR)
	@rm -f $(VIEWS_CASE_DIR)/raster_tile_SS_*
	@tclsh tests/cases/views_shifted_arc.tcl $(TILE_VIEWS_DIR)/raster_tile_slow.lib $(VIEWS_CASE_DIR)/raster_tile_slow.lib \
	  $(VIEWS_SHIFTED_PIN) $(VIEWS_SHIFT)
	@echo "$@: SS with the shifted view, logs in $(VIEWS_CASE_DIR)"
	@! { $(call views_sessions,raster_tile,SS,$(VIEWS_CASE_DIR)/raster_tile_slow.lib,$(TILE_SDC),$(VIEWS_CASE_DIR),slow); }
	@grep -hE '^(VIEWS raster_tile SS  chain|FAIL|check views: .*FAIL)' $(VIEWS_CASE_DIR)/raster_tile_SS_routed.log
	@grep -qE '^FAIL raster_tile SS $(VIEWS_SHIFTED_PIN) setup: .* difference -' $(VIEWS_CASE_DIR)/raster_tile_SS_routed.log
	@echo "$@: the view check failed, as it must"

# Show that the check fails on a fast tile view that carries the slow view's delays
check-views-wrong-corner:
	$(call views_inputs,build/raster_tile/final/raster_tile.v build/raster_tile/final/raster_tile.spef \
	  $(TILE_VIEWS_DIR)/raster_tile_slow.lib)
	@mkdir -p $(VIEWS_CASE_DIR)
	@rm -f $(VIEWS_CASE_DIR)/raster_tile_FF_*
	@echo "$@: FF with the slow view, logs in $(VIEWS_CASE_DIR)"
	@! { $(call views_sessions,raster_tile,FF,$(TILE_VIEWS_DIR)/raster_tile_slow.lib,$(TILE_SDC),$(VIEWS_CASE_DIR),fast); }
	@grep -hE '^(VIEWS|check views: .*FAIL)' $(VIEWS_CASE_DIR)/raster_tile_FF_routed.log
	@grep -qE '^VIEWS raster_tile FF  insertion clk .* FAIL$$' $(VIEWS_CASE_DIR)/raster_tile_FF_routed.log
	@echo "$@: the view check failed, as it must"
