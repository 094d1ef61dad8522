# Project checks: scan chains, reset, threshold voltages, hold buffers, spare cells and SRAM clock gates

# Layout stage whose netlists and DEFs the checks read, and the tile view that reads the top's
CHECK_STAGE ?= legalize
CHECK_TILE_LEF = $(if $(TILE_VIEWS),$(TILE_VIEWS),$(TILE_ABSTRACT))/raster_tile.lef

.PHONY: checks checks-must-fail check-cells check-scan-chain-cut check-cells-slvt-heavy check-cells-hold-heavy \
  check-cells-spare-removed

# Run every check, and every case on which a check must fail
checks: check-scan-tile check-scan-top check-reset-rtl check-reset-netlist check-reset-layout check-cells check-sram-gates
checks-must-fail: check-scan-chain-cut check-scan-chain-long check-scan-gate-disabled check-scan-enable-at-speed check-reset-missing \
  check-cells-slvt-heavy check-cells-hold-heavy check-cells-spare-removed check-sram-gates-ungated

# Kit cell models for every threshold voltage
# The kit's models name RVT cells only. LVT and SLVT cells have the same functions, so each model is copied
# under their names.
ASAP7_CELL_VERILOG = $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(ASAP7_DIR)/verilog/stdcell/empty.v

$(SIM_CELL_MODELS): $(ASAP7_CELL_VERILOG)
	@mkdir -p $(@D)
	@echo "cell models: $(words $(ASAP7_CELL_VERILOG)) files for RVT, LVT and SLVT into $@"
	@for vt in R L SL; do \
	  for file in $(ASAP7_CELL_VERILOG); do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	done > $@

# Trace each level's chains for the shift simulation
CHAIN_LINES = ^(chain|Scan|Spare|Read)
$(SCAN_CHAINS_TILE): scripts/scan_chains.tcl flow/settings_raster_tile.tcl build/raster_tile/$(CHECK_STAGE)/raster_tile.odb
	@mkdir -p $(@D)
	@echo "scan chains: tracing build/raster_tile/$(CHECK_STAGE)/raster_tile.v, log in $(@D)/chains.log"
	@DESIGN=raster_tile NETLIST=build/raster_tile/$(CHECK_STAGE)/raster_tile.v OUT_DIR=$(@D) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(@D)/chains.log 2>&1 || { grep -E '$(CHAIN_LINES)' $(@D)/chains.log; exit 1; }
	@grep -E '$(CHAIN_LINES)' $(@D)/chains.log

$(SCAN_CHAINS_TOP): scripts/scan_chains.tcl flow/settings_raster_partition.tcl $(SCAN_CHAINS_TILE) \
  $(TOP_LAYOUT_DIR)/raster_partition.odb
	@mkdir -p $(@D)
	@echo "scan chains: tracing $(TOP_LAYOUT_DIR)/raster_partition.v, log in $(@D)/chains.log"
	@DESIGN=raster_partition NETLIST=$(TOP_LAYOUT_DIR)/raster_partition.v OUT_DIR=$(@D) \
	  TILE_LEF=$(CHECK_TILE_LEF) TILE_CHAINS=$(dir $(SCAN_CHAINS_TILE))chains.txt PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(@D)/chains.log 2>&1 || { grep -E '$(CHAIN_LINES)' $(@D)/chains.log; exit 1; }
	@grep -E '$(CHAIN_LINES)' $(@D)/chains.log

# Show that the trace fails on a tile whose chain is cut
check-scan-chain-cut: $(SCAN_CHAINS_TILE)
	@tclsh tests/cases/scan_chain_cut.tcl build/raster_tile/$(CHECK_STAGE)/raster_tile.v build/raster_tile/checks/chain_cut.v
	@! DESIGN=raster_tile NETLIST=build/raster_tile/checks/chain_cut.v OUT_DIR=build/raster_tile/checks/chain_cut \
	  PLATFORM_DIR=$(ASAP7_DIR) $(CHECK_RUN) scripts/scan_chains.tcl > build/raster_tile/checks/chain_cut.log 2>&1
	@grep -h "BROKEN\|on no chain\|FAILED" build/raster_tile/checks/chain_cut.log | cut -c 1-160
	@grep -q "BROKEN" build/raster_tile/checks/chain_cut.log
	@echo "$@: the chain trace failed, as it must"

# Show that the trace fails on a partition whose tile chains are as long as those of 16 chains a tile
check-scan-chain-long: $(SCAN_CHAINS_TOP)
	@mkdir -p $(TOP_CHECK_DIR)/chain_long
	@tclsh tests/cases/scan_chains_long.tcl $(dir $(SCAN_CHAINS_TILE))chains.txt $(TOP_CHECK_DIR)/chain_long/tile_chains.txt
	@! DESIGN=raster_partition NETLIST=$(TOP_LAYOUT_DIR)/raster_partition.v OUT_DIR=$(TOP_CHECK_DIR)/chain_long \
	  TILE_LEF=$(CHECK_TILE_LEF) TILE_CHAINS=$(TOP_CHECK_DIR)/chain_long/tile_chains.txt PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(TOP_CHECK_DIR)/chain_long/chains.log 2>&1
	@grep -h "TOO LONG\|FAILED" $(TOP_CHECK_DIR)/chain_long/chains.log | head -3
	@grep -q "TOO LONG" $(TOP_CHECK_DIR)/chain_long/chains.log
	@echo "$@: the chain trace failed, as it must"

# Count threshold voltages at both levels and in the whole partition, and hold buffers in the tile
CELL_LINES = ^(ok |MISS|     |Checking|Cell check)
check-cells: build/raster_tile/$(CHECK_STAGE)/raster_tile.odb $(TOP_LAYOUT_DIR)/raster_partition.odb
	@mkdir -p build/raster_tile/checks $(TOP_CHECK_DIR)
	@status=0; \
	  DESIGN=raster_tile DEF=build/raster_tile/$(CHECK_STAGE)/raster_tile.def OUT_DIR=build/raster_tile/checks \
	    PLATFORM_DIR=$(ASAP7_DIR) $(CHECK_RUN) scripts/check_cells.tcl > build/raster_tile/checks/cells.log 2>&1 || status=1; \
	  grep -E '$(CELL_LINES)' build/raster_tile/checks/cells.log; \
	  DESIGN=raster_partition DEF=$(TOP_LAYOUT_DIR)/raster_partition.def OUT_DIR=$(TOP_CHECK_DIR) \
	    TILE_LEF=$(CHECK_TILE_LEF) TILE_CELLS=build/raster_tile/checks/cells.txt PLATFORM_DIR=$(ASAP7_DIR) \
	    $(CHECK_RUN) scripts/check_cells.tcl > $(TOP_CHECK_DIR)/cells.log 2>&1 || status=1; \
	  grep -E '$(CELL_LINES)' $(TOP_CHECK_DIR)/cells.log; \
	  exit $$status

# Show that the cell check fails on a tile with too many SLVT cells, and on one with too many hold buffers
# Both cases repair hold on the legalized tile, the second with a margin that needs far more buffers.
check-cells-slvt-heavy check-cells-hold-heavy: THREADS = $(CHECK_THREADS)
check-cells-slvt-heavy: CASE_SETTINGS = HOLD_MARGIN=20 SLVT_SWAP=1
check-cells-slvt-heavy: CASE_MISS = MISS SLVT at most 35% of the cells
check-cells-hold-heavy: CASE_SETTINGS = HOLD_MARGIN=100 SLVT_SWAP=0
check-cells-hold-heavy: CASE_MISS = MISS hold buffers under 8%
check-cells-slvt-heavy check-cells-hold-heavy: build/raster_tile/legalize/raster_tile.odb
	@mkdir -p build/raster_tile/checks/$@
	@echo "$@: tests/cases/cells_hold_repair.tcl with $(CASE_SETTINGS), log in build/raster_tile/checks/$@/case.log"
	@DESIGN=raster_tile SDC=$(TILE_SDC) PLATFORM_DIR=$(ASAP7_DIR) FLOW_THREADS=$(CHECK_THREADS) STAGE_DIR=build/raster_tile/checks/$@ \
	  STAGE_IN=$< BAD_DEF=build/raster_tile/checks/$@/raster_tile.def $(CASE_SETTINGS) \
	  $(LAYOUT_RUN) tests/cases/cells_hold_repair.tcl > build/raster_tile/checks/$@/case.log 2>&1
	@! DESIGN=raster_tile DEF=build/raster_tile/checks/$@/raster_tile.def OUT_DIR=build/raster_tile/checks/$@ \
	  PLATFORM_DIR=$(ASAP7_DIR) $(CHECK_RUN) scripts/check_cells.tcl > build/raster_tile/checks/$@/cells.log 2>&1
	@grep -E '$(CELL_LINES)' build/raster_tile/checks/$@/cells.log
	@grep -q "$(CASE_MISS)" build/raster_tile/checks/$@/cells.log
	@echo "$@: the cell check failed, as it must"

# Show that the cell check fails on a partition with one spare cell removed
check-cells-spare-removed: check-cells
	@mkdir -p $(TOP_CHECK_DIR)/spare_removed
	@DEF=$(TOP_LAYOUT_DIR)/raster_partition.def BAD_DEF=$(TOP_CHECK_DIR)/spare_removed/raster_partition.def \
	  TILE_LEF=$(CHECK_TILE_LEF) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) tests/cases/spares_removed.tcl > $(TOP_CHECK_DIR)/spare_removed/case.log 2>&1
	@! DESIGN=raster_partition DEF=$(TOP_CHECK_DIR)/spare_removed/raster_partition.def OUT_DIR=$(TOP_CHECK_DIR)/spare_removed \
	  TILE_LEF=$(CHECK_TILE_LEF) TILE_CELLS=build/raster_tile/checks/cells.txt PLATFORM_DIR=$(ASAP7_DIR) \
	  $(CHECK_RUN) scripts/check_cells.tcl > $(TOP_CHECK_DIR)/spare_removed/cells.log 2>&1
	@grep -E '$(CELL_LINES)' $(TOP_CHECK_DIR)/spare_removed/cells.log
	@grep -q "MISS spare cell sets" $(TOP_CHECK_DIR)/spare_removed/cells.log
	@echo "$@: the cell check failed, as it must"

# Write the spare cells of the final layout into the integration notes' table
.PHONY: spare-list
spare-list: $(TOP_LAYOUT_DIR)/raster_partition.odb
	@DEF=$(TOP_LAYOUT_DIR)/raster_partition.def TILE_LEF=$(CHECK_TILE_LEF) TABLE=doc/spare_cells.rst \
	  PLATFORM_DIR=$(ASAP7_DIR) $(CHECK_RUN) scripts/list_spares.tcl | grep "^Spare cell table"
