# Tools, synthesis and equivalence

# Other makefiles may use these variables:
#   SYNTH, LAYOUT, SIMULATE, EQUIV       the four tools' commands
#   LAYOUT_RUN                           runs an OpenROAD Tcl script in laypnr: $(LAYOUT_RUN) script.tcl
#   OPENROAD_EXE                         laypnr's path, for the stock flow's make
#   ROUTED_REPAIR                        the timing ECO's repair on the routed database, sourced by flow/eco.tcl
#   ASAP7_DIR, SLOW_LIBS, FAST_LIBS, TYPICAL_LIBS, SRAM_LIB, SRAM_LEF, CELL_LEFS
#   TILE_RTL, TOP_RTL                    the RTL that each level synthesizes
#   TILE_SDC, TILE_VIEWS_SDC, TOP_SDC    constraints (the views variant has no port drivers)
#   TILE_NETLIST, TOP_NETLIST            synthesized netlists
#   TILE_LIB_SLOW                        the tile's slow view, read by synth-top once it exists
#   TILE_EQ_NETLIST                      the netlist that equiv-tile proves (default TILE_NETLIST)
#   TOP_PARAMETERS                       parameter overrides of the top (none by default); the raster tile serves
#                                        NUM_TILES = 12 only, the count built, and the RTL refuses any other
# and the targets synth-tile, synth-top, equiv-tile and check-tile-count.

# Tools
SYNTH      ?= gatesyn
LAYOUT     ?= laypnr
SIMULATE   ?= poppy
EQUIV      ?= eqcheck
THREADS    ?= 8
LAYOUT_RUN  = $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_EXE := $(shell command -v $(LAYOUT))
export ROUTED_REPAIR = tools/routed_repair.tcl

comma := ,
space := $() $()

# Kit
ASAP7_DIR  ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS  = $(ASAP7_DIR)/lib/NLDM
ASAP7_VTS   = RVT LVT SLVT
asap7_corner = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_*.lib.gz))
SLOW_LIBS    = $(call asap7_corner,SS)
FAST_LIBS    = $(call asap7_corner,FF)
TYPICAL_LIBS = $(call asap7_corner,TT)
SRAM_LIB     = $(ASAP7_LIBS)/fakeregfile_64x64.lib
SRAM_LEF     = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
CELL_LEFS    = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Design
TILE_RTL       = $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_RTL        = $(sort $(wildcard rtl/top/*.sv)) $(TILE_RTL)
TILE_SDC       = constraints/raster_tile.sdc
TILE_VIEWS_SDC = constraints/raster_tile_views.sdc
TOP_SDC        = constraints/raster_partition.sdc
TILE_LIB_SLOW ?= build/raster_tile/abstract/raster_tile_slow.lib

# Synthesis settings
# Flip-flops are limited to DFFHQN, whose SDFH twins replace them when the chains are inserted.
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx*DC_*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTH_EFFORT     = high
TOP_PARAMETERS   =

export SYNTH_LIBS       = $(SLOW_LIBS)
export SYNTH_LEFS       = $(CELL_LEFS)
export SYNTH_RC         = $(ASAP7_DIR)/setRC.tcl
export SYNTH_THREADS    = $(THREADS)
export SYNTH_DONT_USE
export SYNTH_CLOCK_GATE
export SYNTH_EFFORT

# Record a build's inputs by content
# The file is rewritten only when a hash or a setting changes, so a touched but unchanged source rebuilds nothing.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(SYNTH_LIBS); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile synthesis
TILE_SYNTH_DIR = build/raster_tile/synth
TILE_NETLIST   = $(TILE_SYNTH_DIR)/raster_tile.v
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_EFFORT)

.PHONY: synth-tile synth-top equiv-tile
FORCE:
synth-tile: $(TILE_NETLIST)

$(TILE_SYNTH_DIR)/inputs.sha256: FORCE
	$(call record_inputs,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(TILE_NETLIST): export SYNTH_TOP = raster_tile
$(TILE_NETLIST): export SYNTH_OUT = $(TILE_SYNTH_DIR)
$(TILE_NETLIST): export SYNTH_SDC = $(TILE_SDC)
$(TILE_NETLIST): export SYNTH_RTL = $(TILE_RTL)
$(TILE_NETLIST): export SYNTH_MACRO_LIBS =
$(TILE_NETLIST): export SYNTH_BLACKBOXES =
$(TILE_NETLIST): export SYNTH_PARAMETERS =
$(TILE_NETLIST): $(TILE_SYNTH_DIR)/inputs.sha256
	@echo "synth-tile: gatesyn on $(words $(TILE_RTL)) files, log in $(@D)/synth.log"
	@rm -f $@
	@$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001\|ERROR\|^synth: .* done" $(@D)/synth.log

# Top synthesis
# The tile's pins are timed by the slow view of its placed layout, so the top is synthesized after the tile.
TOP_SYNTH_DIR = build/raster_partition/synth
TOP_NETLIST   = $(TOP_SYNTH_DIR)/raster_partition.v
TOP_MACRO_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)

synth-top: $(TOP_NETLIST)

$(TILE_LIB_SLOW): $(dir $(TILE_LIB_SLOW))raster_tile.lef
	@test -f $@

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE $(TILE_LIB_SLOW)
	$(call record_inputs,$(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl,$(SYNTH_SETTINGS) $(TOP_PARAMETERS))

$(TOP_NETLIST): export SYNTH_TOP = raster_partition
$(TOP_NETLIST): export SYNTH_OUT = $(TOP_SYNTH_DIR)
$(TOP_NETLIST): export SYNTH_SDC = $(TOP_SDC)
$(TOP_NETLIST): export SYNTH_RTL = $(TOP_RTL)
$(TOP_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
$(TOP_NETLIST): export SYNTH_LEFS = $(CELL_LEFS) $(SRAM_LEF)
$(TOP_NETLIST): export SYNTH_BLACKBOXES = raster_tile
$(TOP_NETLIST): export SYNTH_PARAMETERS = $(TOP_PARAMETERS)
$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256
	@echo "synth-top: gatesyn on $(words $(TOP_RTL)) files, log in $(@D)/synth.log"
	@rm -f $@
	@$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001\|ERROR\|^synth: .* done" $(@D)/synth.log

# Tile equivalence
# eqcheck refuses inputs in its working folder and paths through a link, so it runs in the real folder with
# its inputs in in/. Scan outputs come off both designs, and scan_en is held low.
TILE_EQ_DIR     = build/raster_tile/eqcheck
TILE_EQ_NETLIST ?= $(TILE_NETLIST)

equiv-tile: $(TILE_EQ_DIR)/passed

$(TILE_EQ_DIR)/inputs.sha256: FORCE $(TILE_NETLIST)
	$(call record_inputs,$(TILE_RTL) $(TILE_EQ_NETLIST) tools/eqcheck_tile.yaml,$(TILE_EQ_NETLIST))

$(TILE_EQ_DIR)/passed: $(TILE_EQ_DIR)/inputs.sha256 $(TILE_NETLIST)
	@echo "equiv-tile: $(TILE_EQ_NETLIST) against the RTL, log in $(@D)/eqcheck.log"
	@rm -rf $(@D)/in $(@D)/report.json $@
	@mkdir -p $(@D)/in
	@$(SYNTH) ref --top raster_tile $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --unit-per-file --ignore-assertions --findings $(@D)/in/reference.findings \
	  -o $(@D)/in/reference.v $(TILE_RTL) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	@perl -0pe 's/(module\s+raster_tile\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(TILE_EQ_NETLIST) > $(@D)/in/netlist.v
	@cp -r $(TILE_SYNTH_DIR)/hints $(@D)/in/hints
	@sed 's|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]|' tools/eqcheck_tile.yaml > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log; \
	  if [ $$status -eq 0 ]; then grep -h "Verdict" eqcheck.log > passed; else echo "equiv-tile: exit $$status, not proved"; exit 1; fi

# Tool presence, for CI
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(LAYOUT) $(SIMULATE) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: $(SYNTH) $(LAYOUT) $(SIMULATE) $(EQUIV) found"

# ---------------------------------------------------------------------------
# Project checks run in the simulator
# ---------------------------------------------------------------------------
# scripts/checks.mk holds the other rules of these checks. Other makefiles may use:
#   SIM_CELL_MODELS                      the kit's cell models for every threshold voltage
#   SCAN_CHAINS_TILE, SCAN_CHAINS_TOP    chain tables that scripts/scan_chains.tcl writes for the bench
#   CHECK_THREADS                        threads of the compiled simulation's build
# and the targets check-scan-tile, check-scan-top, check-reset-rtl, check-reset-netlist and check-reset-layout,
# with the cases that must fail: check-scan-gate-disabled, check-scan-enable-at-speed and check-reset-missing.

SIM_CELL_MODELS  = build/checks/asap7_cells.v
SIM_SRAM_MODEL   = rtl/model/fakeregfile_64x64.sv
SCAN_CHAINS_TILE = build/raster_tile/checks/chains.svh
TOP_LAYOUT_DIR  ?= build/raster_partition/$(CHECK_STAGE)
TOP_CHECK_DIR   ?= build/raster_partition/checks
TOP_RTL_CHECKED ?= $(TOP_RTL)
TOP_NETLIST_CHECKED ?= $(TOP_NETLIST)
SCAN_CHAINS_TOP ?= $(TOP_CHECK_DIR)/chains.svh
CHECK_THREADS   ?= 4
SIM_FOUR_STATE   = $(SIMULATE) sim -nospecify --seed 1
SIM_COMPILED     = $(SIMULATE) verilate --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: check-scan-tile check-scan-top check-reset-rtl check-reset-netlist check-reset-layout
.PHONY: check-scan-gate-disabled check-scan-enable-at-speed check-reset-missing check-sram-gates check-sram-gates-ungated

# Run the four-state simulator on a bench, which passes on exit 0 and its own PASS line: $(1) log, $(2) arguments
define four_state_run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); set -o pipefail; \
	  $(SIM_FOUR_STATE) $(2) 2>&1 | tee $(1) | grep -E "^(scan shift|reset check|ERROR)"; status=$$?; \
	  echo "$@: exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)"; \
	  if [ $$status -ne 0 ] || ! grep -q ": PASS" $(1); then exit 1; fi
endef

# Shift through the tile's chains, in four states from an unknown start
check-scan-tile: $(SCAN_CHAINS_TILE) $(SIM_CELL_MODELS)
	@echo "$@: build/raster_tile/$(CHECK_STAGE)/raster_tile.v"
	$(call four_state_run,build/raster_tile/checks/scan_shift.log,--top scan_shift_tb -I $(dir $(SCAN_CHAINS_TILE)) \
	  -v $(SIM_CELL_MODELS) build/raster_tile/$(CHECK_STAGE)/raster_tile.v scripts/scan_shift_tb.sv)

# Shift through the partition's chains, with the tile's netlist in each of its copies
# The partition holds about 500,000 cells, which the four-state simulator took 22 minutes to shift
# through, so this level runs compiled in two states from a random start, in about 5 minutes.
TOP_SCAN_SIM = $(TOP_CHECK_DIR)/scan_sim
check-scan-top: $(SCAN_CHAINS_TOP) $(SIM_CELL_MODELS)
	@echo "$@: $(TOP_LAYOUT_DIR)/raster_partition.v with build/raster_tile/$(CHECK_STAGE)/raster_tile.v"
	@echo "$@: compiling, log in $(TOP_SCAN_SIM)/build.log"
	@rm -rf $(TOP_SCAN_SIM) && mkdir -p $(TOP_SCAN_SIM)
	@start=$$(date +%s); \
	  $(SIM_COMPILED) --top-module scan_shift_tb -Mdir $(TOP_SCAN_SIM) -I$(dir $(SCAN_CHAINS_TOP)) \
	    $(SIM_CELL_MODELS) $(SIM_SRAM_MODEL) build/raster_tile/$(CHECK_STAGE)/raster_tile.v \
	    $(TOP_LAYOUT_DIR)/raster_partition.v scripts/scan_shift_tb.sv \
	    > $(TOP_SCAN_SIM)/build.log 2>&1 || { tail -n 20 $(TOP_SCAN_SIM)/build.log; exit 1; }; \
	  echo "$@: compiled in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); set -o pipefail; \
	  $(TOP_SCAN_SIM)/Vscan_shift_tb +verilator+seed+1 2>&1 | tee $(TOP_SCAN_SIM)/scan_shift.log | grep -E "^(scan shift|.*Error)"; \
	  status=$$?; echo "$@: exit $$status after $$(( $$(date +%s) - start )) s, log in $(TOP_SCAN_SIM)/scan_shift.log"; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan shift: PASS" $(TOP_SCAN_SIM)/scan_shift.log; then exit 1; fi

# Show that the shift simulation fails on a tile whose clock gate ignores scan_en
check-scan-gate-disabled: $(SCAN_CHAINS_TILE) $(SIM_CELL_MODELS)
	@tclsh tests/cases/scan_gate_disabled.tcl build/raster_tile/$(CHECK_STAGE)/raster_tile.v build/raster_tile/checks/gate_disabled.v
	@! $(SIM_FOUR_STATE) --top scan_shift_tb -I $(dir $(SCAN_CHAINS_TILE)) -v $(SIM_CELL_MODELS) \
	  build/raster_tile/checks/gate_disabled.v scripts/scan_shift_tb.sv > build/raster_tile/checks/gate_disabled.log 2>&1
	@grep -h "scan shift: FAIL\|MISMATCH" build/raster_tile/checks/gate_disabled.log | head -n 3
	@grep -q "scan shift: FAIL, [1-9][0-9]* mismatches" build/raster_tile/checks/gate_disabled.log
	@echo "$@: the shift simulation failed, as it must"

# Show that the bench refuses a scan_en change while the clocks run at speed
check-scan-enable-at-speed: $(SCAN_CHAINS_TILE) $(SIM_CELL_MODELS)
	@! $(SIM_FOUR_STATE) --top scan_shift_tb -I $(dir $(SCAN_CHAINS_TILE)) -v $(SIM_CELL_MODELS) \
	  build/raster_tile/$(CHECK_STAGE)/raster_tile.v scripts/scan_shift_tb.sv +scan_en_at_speed \
	  > build/raster_tile/checks/scan_en_at_speed.log 2>&1
	@grep -h "not both at the shift period\|before scan_en had settled" build/raster_tile/checks/scan_en_at_speed.log | head -n 3
	@grep -q "not both at the shift period" build/raster_tile/checks/scan_en_at_speed.log
	@echo "$@: the scan_en timing check failed, as it must"

# Release both resets and check the partition's control outputs, on the RTL and on the synthesized netlists
check-reset-rtl: $(SIM_CELL_MODELS)
	$(call four_state_run,$(TOP_CHECK_DIR)/reset_rtl.log,--top reset_x_tb -v $(SIM_CELL_MODELS) \
	  $(TOP_RTL_CHECKED) $(SIM_SRAM_MODEL) scripts/reset_x_tb.sv)

check-reset-netlist: $(SIM_CELL_MODELS) $(TILE_NETLIST) $(TOP_NETLIST_CHECKED)
	$(call four_state_run,$(TOP_CHECK_DIR)/reset_netlist.log,--top reset_x_tb -v $(SIM_CELL_MODELS) \
	  -v $(SIM_SRAM_MODEL) $(TILE_NETLIST) $(TOP_NETLIST_CHECKED) scripts/reset_x_tb.sv)

# Repeat it on the layout's netlists, with scan flops and repair buffers; the chain table stands for both layouts
check-reset-layout: $(SCAN_CHAINS_TOP) $(SIM_CELL_MODELS)
	$(call four_state_run,$(TOP_CHECK_DIR)/reset_layout.log,--top reset_x_tb -v $(SIM_CELL_MODELS) \
	  -v $(SIM_SRAM_MODEL) build/raster_tile/$(CHECK_STAGE)/raster_tile.v \
	  $(TOP_LAYOUT_DIR)/raster_partition.v scripts/reset_x_tb.sv)

# Show that the reset check fails when the register reset never comes
check-reset-missing: $(SIM_CELL_MODELS)
	@mkdir -p $(TOP_CHECK_DIR)
	@! $(SIM_FOUR_STATE) --top reset_x_tb -v $(SIM_CELL_MODELS) $(TOP_RTL_CHECKED) $(SIM_SRAM_MODEL) scripts/reset_x_tb.sv \
	  +no_register_reset > $(TOP_CHECK_DIR)/reset_missing.log 2>&1
	@grep -h "ERROR" $(TOP_CHECK_DIR)/reset_missing.log | head -n 3
	@grep -q "cfg_awready is x" $(TOP_CHECK_DIR)/reset_missing.log
	@echo "$@: the reset check failed, as it must"

# Count every SRAM's clock edges against its accesses, in the bench's runs that clear, draw, resolve, load
# and reset, with scripts/sram_gate_monitor.sv bound into each SRAM wrapper: $(1) folder, $(2) runs, $(3) options
BENCH_SOURCES = tb/bench_pkg.sv tb/raster_model.sv tb/raster_bench_if.sv tb/l2_memory.sv tb/cfg_master.sv \
  tb/raster_partition_tb.sv

define sram_gate_sim
	@rm -rf $(1) && mkdir -p $(1)
	@echo "$@: compiling the bench with the monitor, log in $(1)/build.log"
	@start=$$(date +%s); \
	  $(SIM_COMPILED) --top-module raster_partition_tb -Mdir $(1) -DFUNCTIONAL -DUNIT_DELAY= $(3) -Itb \
	    $(SIM_CELL_MODELS) $(SIM_SRAM_MODEL) $(TOP_RTL_CHECKED) scripts/sram_gate_monitor.sv $(BENCH_SOURCES) \
	    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }; \
	  echo "$@: compiled in $$(( $$(date +%s) - start )) s"
	@status=0; \
	  for run in $(2); do \
	    $(1)/Vraster_partition_tb +test=$$run +verilator+seed+1 > $(1)/$$run.log 2>&1 || status=1; \
	    grep -h "^sram gates" $(1)/$$run.log | head -n 5 | sed "s/^/$$run: /"; \
	    grep -q "^sram gates: PASS" $(1)/$$run.log || status=1; \
	  done; \
	  exit $$status
endef

check-sram-gates: $(SIM_CELL_MODELS)
	$(call sram_gate_sim,$(TOP_CHECK_DIR)/sram_gates,workload bin core_reset reg_reset,)

# Show that the count fails on the ungated clock of release 1.1
check-sram-gates-ungated: $(SIM_CELL_MODELS)
	@! $(MAKE) --no-print-directory check-sram-gates-case
	@grep -q "^sram gates: FAIL" $(TOP_CHECK_DIR)/sram_gates_ungated/workload.log
	@echo "$@: the SRAM gate count failed, as it must"

.PHONY: check-sram-gates-case
check-sram-gates-case:
	$(call sram_gate_sim,$(TOP_CHECK_DIR)/sram_gates_ungated,workload,-DSRAM_GATE_CASE_UNGATED)

# Tile count
# The raster tile serves twelve tiles only, so the top must refuse any other NUM_TILES at elaboration: ten and
# sixteen in the simulator, sixteen in synthesis (which stops at its read of the RTL). Twelve must elaborate in
# the simulator, as the control.
TILE_COUNT_DIR = build/checks/tile_count

.PHONY: check-tile-count
check-tile-count: $(SIM_CELL_MODELS)
	@mkdir -p $(TILE_COUNT_DIR)
	@status=0; \
	  for n in 12 10 16; do \
	    log=$(TILE_COUNT_DIR)/elab_$$n.log; \
	    $(SIMULATE) elab --top raster_partition -G NUM_TILES=$$n -v $(SIM_CELL_MODELS) $(TOP_RTL) $(SIM_SRAM_MODEL) \
	      > $$log 2>&1; code=$$?; \
	    refused=$$(grep -c "NUM_TILES = $$n is refused" $$log); \
	    if [ $$n -eq 12 ]; then \
	      if [ $$code -eq 0 ] && [ $$refused -eq 0 ]; then echo "tile count $$n: elaborated, as it must"; \
	      else echo "tile count $$n: FAIL, exit $$code, log in $$log"; status=1; fi; \
	    elif [ $$code -ne 0 ] && [ $$refused -gt 0 ]; then echo "tile count $$n: refused at elaboration, as it must"; \
	    else echo "tile count $$n: FAIL, exit $$code and $$refused refusals, log in $$log"; status=1; fi; \
	  done; \
	  log=$(TILE_COUNT_DIR)/synth_16.log; \
	  SYNTH_TOP=raster_partition SYNTH_OUT=$(TILE_COUNT_DIR)/synth_16 SYNTH_SDC=$(TOP_SDC) SYNTH_RTL="$(TOP_RTL)" \
	    SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" SYNTH_BLACKBOXES=raster_tile \
	    SYNTH_PARAMETERS=NUM_TILES=16 $(SYNTH) tools/synth.tcl > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "NUM_TILES = 16 is refused" $$log; then \
	    echo "tile count 16: refused by synthesis, as it must"; \
	  else echo "tile count 16: FAIL in synthesis, exit $$code, log in $$log"; status=1; fi; \
	  if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	  exit $$status
