# Raster partition build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include tools/eco_synth.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/views.mk
include scripts/power.mk
include model/model.mk

SIGNOFF ?= signoff
# Options of the whole sign-off runs, as --record to write their figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
TILE_CONFIG = signoff/raster_tile.toml
TOP_CONFIG = signoff/raster_partition.toml

.PHONY: help ci ci-function ci-layout ci-flow ci-early ci-checks signoff release power-sources mutant-proofs

help:
	@echo "make ci          checks that run at every landing (the README's test command)"
	@echo "make layout      both levels to GDS, the top on the routed tile's views"
	@echo "make signoff     every level from a clean checkout, then sign-off and the project's own checks"
	@echo "make release     make signoff with the release bars, the view checks, the power breakdown and both hand-offs"
	@echo "make eco         a functional ECO on a routed top (ECO_PATCHES, ECO_BASE, ECO_START), outside sign-off"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of both levels into build/handoff/release_2.0"
	@echo "make check-flat  flat timing across the tile copies, on the final layouts"
	@echo "make model       the ordering and hand-over models"
	@echo "make mutant-proofs  proofs that two surviving mutants cannot be told apart under the reset rule"
	@echo "make legalize-top, check-floorplan-tile, pictures, synth-tile, equiv-tile: single stages"

# Continuous integration
# The function checks and the layout run side by side (make -j2 ci): the mutants take most of the time.
ci: ci-function ci-layout
	@echo "ci: all checks passed"

# Run the specification's lock, the design files, the bench, the mutants and, since the RTL freeze, coverage
# at both levels
ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(TILE_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/tile_function
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/top_function

# Place both levels, prove the placed tile equal to its RTL, and check constraints, taps and floorplan
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) ci-early ci-checks

# Place the tile, prove its placed netlist equal to the RTL, and place the top
ci-flow:
	$(MAKE) legalize-tile
	$(MAKE) equiv-tile TILE_EQ_NETLIST=build/raster_tile/legalize/raster_tile.v
	$(MAKE) legalize-top

# Hold each level's constraints and taps to the limits before routing
ci-early:
	$(SIGNOFF) run $(TILE_CONFIG) --early build/raster_tile/legalize/raster_tile.def --out build/ci/tile_early
	$(SIGNOFF) run $(TOP_CONFIG) --early build/raster_partition/legalize/raster_partition.def -D tile_views=build/raster_tile/abstract \
	  --out build/ci/top_early

# Hold the placed levels to the floorplan and scan targets, the top to the one tile count that the tile serves,
# and the SRAM clock gates to the accesses
ci-checks:
	$(MAKE) check-floorplan-tile check-floorplan-top check-floorplan-moved-pin check-floorplan-underfilled check-tile-count
	$(MAKE) check-scan-tile check-reset-rtl check-cells-slvt-heavy check-scan-chain-cut check-scan-chain-long check-scan-gate-disabled
	$(MAKE) check-sram-gates check-sram-gates-ungated

# Sign-off
# Build every level to GDS, run the command on the tile and on the top, whose levels checks read the tile's
# run, and run the project's own checks on the final layouts. A failing step stops none of the others.
signoff:
	$(MAKE) layout
	@status=0; \
	  $(SIGNOFF) run $(SIGNOFF_FLAGS) $(TILE_CONFIG) || status=1; \
	  $(SIGNOFF) run $(SIGNOFF_FLAGS) $(TOP_CONFIG) || status=1; \
	  $(MAKE) checks CHECK_STAGE=final $(FINAL_VIEWS) || status=1; \
	  $(MAKE) check-flat check-flat-late-tile || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: some step failed, see above"; fi; \
	  exit $$status

# Proofs that mutants 5 and 11 of the top's draw cannot be told from the design under the specification's reset
# rule, with the cases that must fail when any reset length is allowed; about 35 minutes, outside CI
mutant-proofs:
	tb/formal/mutant_proofs.sh build/mutant_proofs

# Release
# Build every level from a clean checkout, sign off the tile and then the top with the release bars, which
# hold the figures to runs/signoff.csv and allow nothing open, run the project's checks, flat timing and the
# view checks with the cases on which they must fail, and write the power breakdown, the hand-off and the
# pictures. A failing step stops none of the others.
release:
	$(MAKE) layout
	@status=0; \
	  $(SIGNOFF) run --release $(SIGNOFF_FLAGS) $(TILE_CONFIG) || status=1; \
	  $(SIGNOFF) run --release $(SIGNOFF_FLAGS) $(TOP_CONFIG) || status=1; \
	  $(MAKE) checks checks-must-fail CHECK_STAGE=final $(FINAL_VIEWS) || status=1; \
	  $(MAKE) check-flat check-flat-late-tile || status=1; \
	  $(MAKE) $(FINAL_VIEWS) views-top || status=1; \
	  $(MAKE) check-views check-views-must-fail || status=1; \
	  $(MAKE) power-breakdown || status=1; \
	  $(MAKE) handoff pictures || status=1; \
	  if [ $$status -ne 0 ]; then echo "release: some step failed, see above"; else echo "release: every step passed"; fi; \
	  exit $$status

# Copy the top's bump feed points from its power grid stage into the sign-off configuration
# The rebuilt check compares the committed copy with the one that each layout writes.
power-sources:
	cp build/raster_partition/pdn/power_sources.toml signoff/raster_partition.power.toml
