# Release 1.1 synthesis
# The patched top is synthesized as release 1.0's top was, on the routed tile's slow view, and the ECO carries
# the cones that changed from this netlist into the routed database.
ECO_SYNTH_DIR = build/raster_partition_eco/synth
ECO_MACRO_LIBS = $(SRAM_LIB) $(TILE_VIEWS_DIR)/raster_tile_slow.lib

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE $(ECO_SOURCE)/design.json
	$(call record_inputs,$(ECO_TOP_RTL) $(TOP_SDC) $(ECO_MACRO_LIBS) tools/synth.tcl,$(SYNTH_SETTINGS) $(TOP_PARAMETERS))

$(ECO_NETLIST): export SYNTH_TOP = raster_partition
$(ECO_NETLIST): export SYNTH_OUT = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): export SYNTH_SDC = $(TOP_SDC)
$(ECO_NETLIST): export SYNTH_RTL = $(ECO_TOP_RTL)
$(ECO_NETLIST): export SYNTH_MACRO_LIBS = $(ECO_MACRO_LIBS)
$(ECO_NETLIST): export SYNTH_LEFS = $(CELL_LEFS) $(SRAM_LEF)
$(ECO_NETLIST): export SYNTH_BLACKBOXES = raster_tile
$(ECO_NETLIST): export SYNTH_PARAMETERS = $(TOP_PARAMETERS)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synth-eco: gatesyn on the patched RTL, log in $(@D)/synth.log"
	@rm -f $@
	@$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001\|ERROR\|^synth: .* done" $(@D)/synth.log
